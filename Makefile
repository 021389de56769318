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
RELEASE_PARALLEL := sim-full sim-campaign coverage fourstate gate-smoke $(addprefix pnr-seed-,$(RELEASE_SEEDS))
RELEASE_AFTER := seed-check bit crossings-seed-$(firstword $(RELEASE_SEEDS))

.PHONY: all ci release seed-check FORCE
all: ci

# every step runs, and the summary line counts the failures
ci:
	@passed=0; failed=0; failing=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failing="$$failing $$step"; fi; \
	done; \
	[ -z "$$failing" ] || echo "failed steps:$$failing"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

release:
	@mkdir -p $(BUILD)/release; passed=0; failed=0; failing=""; \
	echo "== ci"; \
	if $(MAKE) --no-print-directory ci; then passed=$$((passed + 1)); else failed=$$((failed + 1)); failing=" ci"; fi; \
	for step in $(RELEASE_PARALLEL); do \
	  ( $(MAKE) --no-print-directory $$step > $(BUILD)/release/$$step.log 2>&1; echo $$? > $(BUILD)/release/$$step.status ) & \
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
