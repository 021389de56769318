FLOW := $(BUILD)/flow
TOP := corvina_top
LPF := constraints/corvina.lpf
ECP5_LIB := $(shell $(YOSYS)-config --datdir)/ecp5
DEVICE := --85k --package CABGA756 --speed 8
STAMP := $(PYTHON) scripts/stamp.py
CLOCK_NETS := clk_reg,clk_rxa,clk_rxb,clk_core,clk_tx,term_ref
SEED ?= 1
PNR_THREADS ?= 6

.PHONY: lint synth tmr-check pin-check pack pnr bit ooc flow-test

# lint

LINT := $(FLOW)/lint

lint: $(LINT)/passed

LINT_FLAGS := --lint-only -Wall -Wno-UNUSEDPARAM --top-module $(TOP)

# the commands themselves are part of every stamp, so a changed option reruns its stage
$(LINT)/inputs: FORCE
	@$(STAMP) $@ $(RTL_LIST) $(RTL_FILES) scripts/lint.vlt "=$(LINT_FLAGS)" \
	  "=$$($(VERILATOR) --version)" "=$$($(YOSYS) -V)" "=$$($(IVERILOG) -V 2>&1 | head -1)"

$(LINT)/passed: $(LINT)/inputs
	$(VERILATOR) $(LINT_FLAGS) scripts/lint.vlt $(ECP5_LIB)/cells_bb.v $(RTL_FILES)
	$(VERILATOR) $(LINT_FLAGS) -GSHORT=1 +define+CORVINA_INJECT scripts/lint.vlt $(ECP5_LIB)/cells_bb.v $(RTL_FILES)
	$(YOSYS) -q -l $(LINT)/slang.log -p 'read_slang -v $(ECP5_LIB)/cells_bb.v -f $(RTL_LIST) --top $(TOP); hierarchy -top $(TOP)'
	$(YOSYS) -q -l $(LINT)/slang-short.log -p 'read_slang -v $(ECP5_LIB)/cells_bb.v -f $(RTL_LIST) --top $(TOP) -G SHORT=1; hierarchy -top $(TOP)'
	$(IVERILOG) -g2012 -s $(TOP) -o $(LINT)/icarus.vvp $(ECP5_LIB)/cells_bb.v $(RTL_FILES)
	touch $@

# synthesis

SYNTH := $(FLOW)/synth
NETLIST := $(SYNTH)/$(TOP).json

synth: $(NETLIST)

# The kept modules come in through the yosys frontend so that instances with equal parameters
# share one module through synthesis. read_slang keeps the rest of the hierarchy, which gives
# every core_control instance a module of its own, and flatten then dissolves every module
# that is not marked keep_hierarchy.
KEPT_MODULES := tmr_copy tmr_vote tmr_majority reset_chain
COPY_MODULE := core_control
kept_files = $(foreach module,$(KEPT_MODULES),$(filter %/$(module).sv,$(call file_list,$(1))))
# The image is mapped without wide LUTs. Their PFUMX and L6MUX21 cells need whole slices, and
# the placer legalised voter trees built from them tens of tiles from their registers
# (runs/2026-12-21-pnr-timing-fixes.md). SYNTH_OPTIONS adds options for a trial in a build
# folder of its own.
SYNTH_OPTIONS ?=
synth_script = read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
  read_verilog -sv $(call kept_files,$(1)); \
  read_slang -v $(ECP5_LIB)/cells_bb.v $(addprefix --blackboxed-module ,$(KEPT_MODULES)) --best-effort-hierarchy \
    -f $(1) --top $(2); \
  hierarchy -top $(2); \
  flatten; \
  tee -q -o $(3)/elaborated.txt select -list $(2)/t:*tmr_copy* $(2)/t:*reset_chain* $(COPY_MODULE)*/t:*tmr_copy*; \
  synth_ecp5 -nowidelut $(SYNTH_OPTIONS) -top $(2) -json $(4)

# the stamp leaves out the build folder, so that a netlist copied into another build stays current
$(SYNTH)/inputs: FORCE
	@$(STAMP) $@ $(RTL_LIST) $(RTL_FILES) "=$(call synth_script,$(RTL_LIST),$(TOP),SYNTH,NETLIST)" "=$$($(YOSYS) -V)"

$(NETLIST): $(SYNTH)/inputs
	$(YOSYS) -q -l $(SYNTH)/synth.log -p '$(call synth_script,$(RTL_LIST),$(TOP),$(SYNTH),$@.tmp); tee -q -o $(SYNTH)/stat.txt stat -top $(TOP)'
	$(PYTHON) scripts/resources.py $(SYNTH)/stat.txt | tee $(SYNTH)/resources.txt
	mv $@.tmp $@

# tmr netlist check, and the same check on a netlist whose copies were merged

tmr-check: $(SYNTH)/tmr-check.passed

# without kept hierarchy the copies are identical logic and merge
merge_script = read_json $(1); setattr -mod -unset keep_hierarchy; flatten; opt -full -share_all; opt_clean -purge; write_json $(2)

$(SYNTH)/tmr.inputs: $(NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH)/inputs scripts/check_tmr.py "=$(call merge_script,,)" "=$(CLOCK_NETS)"

$(SYNTH)/tmr-check.passed: $(SYNTH)/tmr.inputs
	$(PYTHON) scripts/check_tmr.py $(NETLIST) --top $(TOP) --elaborated $(SYNTH)/elaborated.txt \
	  --clocks $(CLOCK_NETS) --copy-module $(COPY_MODULE) --summary $(SYNTH)/tmr.txt
	$(YOSYS) -q -l $(SYNTH)/merged.log -p '$(call merge_script,$(NETLIST),$(SYNTH)/merged.json)'
	! $(PYTHON) scripts/check_tmr.py $(SYNTH)/merged.json --top $(TOP) --elaborated $(SYNTH)/elaborated.txt \
	  --clocks $(CLOCK_NETS) --copy-module $(COPY_MODULE) --summary $(SYNTH)/merged-tmr.txt > /dev/null
	grep -q "elaborated copies flattened or merged" $(SYNTH)/merged-tmr.txt
	grep -q "$(COPY_MODULE): kept instances \[\], expected three" $(SYNTH)/merged-tmr.txt
	@echo "tmr-check: merged netlist rejected as expected"
	touch $@

# pins, with a plan that lost one port

PINS := $(FLOW)/pins

pin-check: $(PINS)/passed

$(PINS)/inputs: $(NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH)/inputs $(LPF) doc/pinout.csv scripts/pinplan.py scripts/check_pins.py

$(PINS)/passed: $(PINS)/inputs
	$(PYTHON) scripts/pinplan.py --lpf $(PINS)/corvina.lpf --csv $(PINS)/pinout.csv
	diff -u $(LPF) $(PINS)/corvina.lpf
	diff -u doc/pinout.csv $(PINS)/pinout.csv
	$(PYTHON) scripts/check_pins.py $(NETLIST) $(LPF) --top $(TOP)
	grep -v '"link_up"' $(LPF) > $(PINS)/missing.lpf
	! $(PYTHON) scripts/check_pins.py $(NETLIST) $(PINS)/missing.lpf --top $(TOP) > $(PINS)/missing.txt
	grep -q "link_up: no ball" $(PINS)/missing.txt
	@echo "pin-check: plan without link_up rejected as expected"
	touch $@

# pack

PACK := $(FLOW)/pack

pack: $(PACK)/passed

$(PACK)/inputs: $(NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH)/inputs $(LPF) scripts/utilization.py "=$(DEVICE)" "=$$($(NEXTPNR) --version 2>&1)"

$(PACK)/passed: $(PACK)/inputs $(PINS)/passed
	$(NEXTPNR) $(DEVICE) --json $(NETLIST) --lpf $(LPF) --pack-only --log $(PACK)/pack.log > $(PACK)/stdout.log 2>&1
	$(PYTHON) scripts/utilization.py $(PACK)/pack.log | tee $(PACK)/utilization.txt
	touch $@

# place and route on one seed

# PNR_TAG keeps a trial with other options apart from the plain run of the same seed
PNR := $(BUILD)/pnr-$(SEED)$(PNR_TAG)

pnr: $(PNR)/timing.txt

pnr-seed-%:
	$(MAKE) --no-print-directory pnr SEED=$*

# The image is placed without the regions by default. With the control regions the static
# placer gives a legal placement that router1 and router2 could not route, and the receiver
# regions alone cost core and rx_a (runs/2026-12-22-pnr-regions.md).
PNR_PLACER ?= static
PNR_ROUTER ?= router1
PNR_FLOORPLAN ?= 0
PNR_OPTIONS := --placer $(PNR_PLACER) --router $(PNR_ROUTER) \
  $(if $(filter 1,$(PNR_FLOORPLAN)),--pre-place constraints/floorplan.py --pre-route constraints/region_repair.py --pre-route scripts/check_floorplan.py)
PNR_OUTPUTS = --report $(PNR)/report.json --detailed-timing-report --textcfg $(PNR)/corvina.config \
  --write $(PNR)/routed.json --sdf $(PNR)/routed.sdf --placed-svg $(PNR)/placed.svg

$(PNR)/inputs: $(NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH)/inputs $(LPF) constraints/floorplan.py constraints/region_repair.py scripts/check_floorplan.py \
	  scripts/timing_summary.py scripts/utilization.py scripts/voter_distance.py "=$(DEVICE) $(PNR_OPTIONS) --seed $(SEED) $(PNR_OUTPUTS)" "=$$($(NEXTPNR) --version 2>&1)"

# nextpnr stops with an error when a clock fails, so the summary is taken from its report either way
$(PNR)/timing.txt: $(PNR)/inputs $(PACK)/passed
	rm -f $(PNR)/report.json $(PNR)/corvina.config $(PNR)/routed.json $(PNR)/routed.sdf
	status=0; \
	CORVINA_FLOORPLAN=$(PNR)/floorplan.json CORVINA_CORE_CLOCK=clk_core \
	  $(NEXTPNR) $(DEVICE) --json $(NETLIST) --lpf $(LPF) $(PNR_OPTIONS) --seed $(SEED) --threads $(PNR_THREADS) \
	  $(PNR_OUTPUTS) --log $(PNR)/nextpnr.log > $(PNR)/stdout.log 2>&1 || status=$$?; \
	$(PYTHON) scripts/utilization.py $(PNR)/nextpnr.log > $(PNR)/utilization.txt || status=1; \
	$(PYTHON) scripts/voter_distance.py $(PNR)/routed.json > $(PNR)/voters.txt || status=1; \
	$(PYTHON) scripts/timing_summary.py $(PNR)/report.json $(PNR)/nextpnr.log --expect $(CLOCK_NETS) --output $@.tmp || status=1; \
	[ $$status -eq 0 ]
	mv $@.tmp $@

# the bitstream is packed whatever the timing verdict, which seed-check reports
bit:
	@[ -f $(PNR)/corvina.config ] || { echo "bit: FAIL no routed configuration in $(PNR)"; exit 1; }
	$(ECPPACK) --input $(PNR)/corvina.config --bit $(PNR)/corvina.bit

# one unit out of context

OOC := $(BUILD)/ooc/$(UNIT)-$(FREQ)
OOC_OPTIONS := --out-of-context --freq $(FREQ) --placer static --seed $(SEED)

# A unit whose ports carry copies from other instances is timed through a wrapper of the
# same name in tests/cases/ooc, which registers them, and the wrapper is read with the RTL.
OOC_WRAPPER := $(wildcard tests/cases/ooc/$(UNIT).sv)
OOC_LIST := $(if $(OOC_WRAPPER),$(OOC)/files.f,$(RTL_LIST))

ooc:
	@[ -n "$(UNIT)" ] && [ -n "$(FREQ)" ] || { echo "ooc: set UNIT=<module> FREQ=<MHz>"; exit 1; }
	@$(MAKE) --no-print-directory $(OOC)/timing.txt

$(OOC)/files.f: FORCE
	@mkdir -p $(OOC)
	@{ cat $(RTL_LIST); echo $(OOC_WRAPPER); } > $@.tmp
	@cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

$(OOC)/inputs: $(if $(OOC_WRAPPER),$(OOC)/files.f) FORCE
	@$(STAMP) $@ $(OOC_LIST) $(RTL_FILES) $(OOC_WRAPPER) scripts/timing_summary.py scripts/utilization.py \
	  "=$(call synth_script,$(OOC_LIST),$(UNIT),$(OOC),$(OOC)/$(UNIT).json)" "=$(DEVICE) $(OOC_OPTIONS)" \
	  "=$$($(YOSYS) -V)" "=$$($(NEXTPNR) --version 2>&1)"

$(OOC)/timing.txt: $(OOC)/inputs
	$(YOSYS) -q -l $(OOC)/synth.log -p '$(call synth_script,$(OOC_LIST),$(UNIT),$(OOC),$(OOC)/$(UNIT).json); tee -q -o $(OOC)/stat.txt stat -top $(UNIT)'
	rm -f $(OOC)/report.json
	status=0; \
	$(NEXTPNR) $(DEVICE) --json $(OOC)/$(UNIT).json $(OOC_OPTIONS) --threads $(PNR_THREADS) --report $(OOC)/report.json --log $(OOC)/nextpnr.log > $(OOC)/stdout.log 2>&1 || status=$$?; \
	$(PYTHON) scripts/utilization.py $(OOC)/nextpnr.log | tee $(OOC)/utilization.txt || status=1; \
	$(PYTHON) scripts/timing_summary.py $(OOC)/report.json $(OOC)/nextpnr.log --output $@.tmp || status=1; \
	[ $$status -eq 0 ]
	mv $@.tmp $@

# flow scripts against a small design, each with a case that must fail

PROBE := $(FLOW)/probe
PROBE_FILES := $(call file_list,tests/cases/flow/flow_probe.f)

flow-test: $(PROBE)/passed

$(PROBE)/inputs: FORCE
	@$(STAMP) $@ tests/cases/flow/flow_probe.f $(PROBE_FILES) tests/cases/flow/flow_probe.lpf constraints/floorplan.py \
	  constraints/region_repair.py scripts/check_floorplan.py scripts/voter_distance.py scripts/check_tmr.py scripts/timing_summary.py scripts/utilization.py scripts/seed_check.py mk/flow.mk \
	  "=$$($(YOSYS) -V)" "=$$($(NEXTPNR) --version 2>&1)"

$(PROBE)/passed: $(PROBE)/inputs
	$(YOSYS) -q -l $(PROBE)/synth.log -p '$(call synth_script,tests/cases/flow/flow_probe.f,flow_probe,$(PROBE),$(PROBE)/probe.json)'
	$(PYTHON) scripts/check_tmr.py $(PROBE)/probe.json --top flow_probe --elaborated $(PROBE)/elaborated.txt --clocks clk_core,clk_reg
	$(YOSYS) -q -p '$(call merge_script,$(PROBE)/probe.json,$(PROBE)/merged.json)'
	! $(PYTHON) scripts/check_tmr.py $(PROBE)/merged.json --top flow_probe --elaborated $(PROBE)/elaborated.txt > $(PROBE)/merged.txt
	grep -q "elaborated copies flattened or merged" $(PROBE)/merged.txt
	CORVINA_FLOORPLAN=$(PROBE)/floorplan.json CORVINA_RECEIVER_REGIONS=0 \
	  $(NEXTPNR) $(DEVICE) --json $(PROBE)/probe.json \
	  --lpf tests/cases/flow/flow_probe.lpf --placer static --seed 1 --threads 3 \
	  --pre-place constraints/floorplan.py --pre-route constraints/region_repair.py --pre-route scripts/check_floorplan.py \
	  --report $(PROBE)/report.json --log $(PROBE)/nextpnr.log > $(PROBE)/stdout.log 2>&1
	grep -q "floorplan-check: PASS" $(PROBE)/stdout.log
	$(PYTHON) scripts/utilization.py $(PROBE)/nextpnr.log
	$(PYTHON) scripts/timing_summary.py $(PROBE)/report.json $(PROBE)/nextpnr.log --expect clk_core,clk_reg
	! CORVINA_FLOORPLAN=$(PROBE)/floorplan.json $(NEXTPNR) $(DEVICE) --json $(PROBE)/probe.json \
	  --lpf tests/cases/flow/flow_probe.lpf --placer static --seed 1 --threads 3 \
	  --pre-route scripts/check_floorplan.py --log $(PROBE)/unplanned.log > $(PROBE)/unplanned.txt 2>&1
	grep -q "floorplan-check: FAIL" $(PROBE)/unplanned.txt
	! $(PYTHON) scripts/voter_distance.py $(PROBE)/probe.json > $(PROBE)/voters.txt 2>&1
	grep -q "voter-distance: FAIL" $(PROBE)/voters.txt
	rm -f $(PROBE)/fast-report.json
	sed 's/93.75 MHZ/900 MHZ/; s/50 MHZ/900 MHZ/' tests/cases/flow/flow_probe.lpf > $(PROBE)/fast.lpf
	! $(NEXTPNR) $(DEVICE) --json $(PROBE)/probe.json --lpf $(PROBE)/fast.lpf --placer static --seed 1 \
	  --threads 3 --report $(PROBE)/fast-report.json --log $(PROBE)/fast.log > /dev/null 2>&1
	! $(PYTHON) scripts/timing_summary.py $(PROBE)/fast-report.json $(PROBE)/fast.log > $(PROBE)/fast.txt
	grep -q "FAIL clock clk_core" $(PROBE)/fast.txt
	grep -v "Max frequency for clock" $(PROBE)/nextpnr.log > $(PROBE)/stripped.log
	! $(PYTHON) scripts/timing_summary.py $(PROBE)/report.json $(PROBE)/stripped.log > $(PROBE)/stripped.txt
	grep -q "missing from the post-route log" $(PROBE)/stripped.txt
	mkdir -p $(PROBE)/seed-a $(PROBE)/seed-b
	cp $(PROBE)/fast.txt $(PROBE)/seed-a/timing.txt.tmp
	$(PYTHON) scripts/timing_summary.py $(PROBE)/report.json $(PROBE)/nextpnr.log > $(PROBE)/seed-b/timing.txt
	$(PYTHON) scripts/seed_check.py $(PROBE)/seed-b $(PROBE)/seed-b > /dev/null
	! $(PYTHON) scripts/seed_check.py $(PROBE)/seed-b $(PROBE)/seed-a > $(PROBE)/seed-check.txt
	grep -q "no other seed meets every clock" $(PROBE)/seed-check.txt
	@echo "flow-test: merged copies, unplanned copies, an unplaced netlist for the voter distances, a failing clock, a stripped log and a failing seed were all rejected"
	touch $@
