BUILD ?= build
VERILATOR ?= verilator
IVERILOG ?= iverilog
YOSYS ?= yosys
NEXTPNR ?= nextpnr-ecp5
ECPPACK ?= ecppack
PYTHON ?= python3
VJOBS ?= 3

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

file_list = $(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' $(1) 2>/dev/null)
RTL_LIST ?= rtl/rtl.f
RTL_FILES := $(call file_list,$(RTL_LIST))
MODEL_FILES := $(call file_list,model/model.f)
ECP5_SIM_FILES := $(call file_list,sim/ecp5/models.f)

CI_STEPS := lint model-test unit-test unit-clock sim-short synth tmr-check pack flow-test crossings-test mutants
RELEASE_SEEDS := 1 2 3 4
# after ci the long steps run side by side, each with its own log, and the last ones need their results
RELEASE_PARALLEL := sim-full sim-campaign coverage fourstate gate-smoke wander mutants-all $(addprefix pnr-seed-,$(RELEASE_SEEDS))
RELEASE_AFTER := seed-check bit crossings-seed-$(firstword $(RELEASE_SEEDS))

.PHONY: all ci release seed-check FORCE
all: ci

# ci steps side by side

CI := $(BUILD)/ci
CI_JOBS ?= 5
# the Verilator builds of up to four steps and mutants overlap, so each gets two compile jobs
CI_VJOBS ?= 2

# steps that read the netlist wait for synthesis
$(CI)/tmr-check.status $(CI)/pack.status $(CI)/mutants.status: $(CI)/synth.status

# Make gives a free slot to the next step in this order and passes over a waiting step until
# every other one has started, so the long steps and the mutants come first.
CI_FIRST := synth mutants sim-short unit-clock model-test
CI_ORDER = $(foreach step,$(CI_FIRST),$(filter $(step),$(CI_STEPS))) $(filter-out $(CI_FIRST),$(CI_STEPS))

# A step whose prerequisite step failed is not run and counts as failed, because a second
# try at the same target in another step would only race with the first.
$(CI)/%.status: FORCE
	@mkdir -p $(@D); blocked=""; \
	for need in $(patsubst $(CI)/%.status,%,$(filter %.status,$^)); do \
	  grep -q '^passed' $(CI)/$$need.status || blocked="$$blocked $$need"; \
	done; \
	result=failed; echo "0 0 0" > $(CI)/$*.time; \
	if [ -n "$$blocked" ]; then echo "$*: not run, because$$blocked failed" > $(CI)/$*.log; \
	else \
	  TIMEFORMAT='%R %U %S'; \
	  { time $(MAKE) --no-print-directory $* > $(CI)/$*.log 2>&1 && result=passed; } 2> $(CI)/$*.time; \
	fi; \
	read wall user system < $(CI)/$*.time; \
	echo "$$result $$wall $$user $$system" | awk '{ printf "%s %.0f %.0f\n", $$1, $$2, $$3 + $$4 }' > $@; \
	echo "step $* $$(cut -d' ' -f1 $@) after $$(cut -d' ' -f2 $@) s"

# every step runs, each log is printed whole, the tail of a failed one again at the end,
# and the summary line counts the failures
ci:
	@rm -rf $(CI); mkdir -p $(CI); start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_JOBS) VJOBS=$(CI_VJOBS) $(CI_ORDER:%=$(CI)/%.status) || true; \
	wall=$$(( $$(date +%s) - start )); \
	for step in $(CI_STEPS); do \
	  echo "== $$step $$(cut -d' ' -f1 $(CI)/$$step.status 2>/dev/null || echo 'no result')"; \
	  cat $(CI)/$$step.log 2>/dev/null || true; \
	done; \
	passed=0; failed=0; failing=""; cpu=0; \
	printf '%-16s %-10s %8s %8s\n' step result "wall s" "cpu s"; \
	for step in $(CI_STEPS); do \
	  read result seconds used < $(CI)/$$step.status 2>/dev/null || { result="no-result"; seconds=0; used=0; }; \
	  printf '%-16s %-10s %8s %8s\n' $$step $$result $$seconds $$used; \
	  cpu=$$(( cpu + used )); \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failing="$$failing $$step"; fi; \
	done; \
	echo "ci took $$wall s wall and $$cpu s cpu with $(CI_JOBS) steps at a time, logs in $(CI)"; \
	for step in $$failing; do \
	  echo "== $$step failed, last lines of $(CI)/$$step.log"; tail -n 40 $(CI)/$$step.log 2>/dev/null || true; \
	done; \
	[ -z "$$failing" ] || echo "failed steps:$$failing"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

release:
	@mkdir -p $(BUILD)/release; passed=0; failed=0; failing=""; \
	echo "== ci"; \
	if $(MAKE) --no-print-directory ci; then passed=$$((passed + 1)); else failed=$$((failed + 1)); failing=" ci"; fi; \
	for step in $(RELEASE_PARALLEL); do \
	  ( status=0; $(MAKE) --no-print-directory $$step > $(BUILD)/release/$$step.log 2>&1 || status=$$?; \
	    echo $$status > $(BUILD)/release/$$step.status ) & \
	done; \
	wait; \
	for step in $(RELEASE_PARALLEL); do \
	  echo "== $$step"; tail -n 5 $(BUILD)/release/$$step.log; \
	  if [ "$$(cat $(BUILD)/release/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failing="$$failing $$step"; fi; \
	done; \
	for step in $(RELEASE_AFTER); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failing="$$failing $$step"; fi; \
	done; \
	[ -z "$$failing" ] || echo "failed steps:$$failing"; \
	echo "release: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the committed seed and at least one other must meet every clock
seed-check:
	$(PYTHON) scripts/seed_check.py $(foreach seed,$(RELEASE_SEEDS),$(BUILD)/pnr-$(seed))

crossings-seed-%:
	$(MAKE) --no-print-directory crossings RUN=$(BUILD)/pnr-$*

FORCE:

include $(sort $(wildcard mk/*.mk))
