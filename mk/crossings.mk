.PHONY: crossings crossings-test

# crossings of one routed run: make crossings RUN=build/pnr-1
# the run holds routed.json (nextpnr --write) and report.json (--detailed-timing-report), routed.sdf
# (--sdf) or both. CROSSINGS_PREFIX selects a run written as A-routed.json, A-report.json.
CROSSINGS_PREFIX ?=
CROSSINGS_OUT ?= $(RUN)
crossings_netlist = $(RUN)/$(CROSSINGS_PREFIX)routed.json
crossings_delays = $(addprefix --report ,$(wildcard $(RUN)/$(CROSSINGS_PREFIX)report.json)) \
  $(addprefix --sdf ,$(wildcard $(RUN)/$(CROSSINGS_PREFIX)routed.sdf))
crossings_base = $(CROSSINGS_OUT)/$(CROSSINGS_PREFIX)crossings

crossings:
	@[ -n "$(RUN)" ] || { echo "crossings: set RUN=<place and route directory>"; exit 1; }
	@[ -f "$(crossings_netlist)" ] || { echo "crossings: FAIL no routed netlist $(crossings_netlist)"; exit 1; }
	@$(MAKE) --no-print-directory $(crossings_base).passed

ifneq ($(RUN),)
$(crossings_base).inputs: FORCE
	@$(STAMP) $@ $(crossings_netlist) $(wildcard $(RUN)/$(CROSSINGS_PREFIX)report.json $(RUN)/$(CROSSINGS_PREFIX)routed.sdf) \
	  scripts/crossings.py scripts/netlist_edit.py mk/crossings.mk "=$(crossings_delays)"

# The table is written whatever the outcome, and the three edited netlists are tried either way.
# Two edits break the write pointer synchronizer of the first store, once by clocking its first
# stage from the write clock and once by driving its second stage straight from the pointer. The
# third drives the second stage of the rx_a disagreement flag synchronizer from the stretch register.
$(crossings_base).passed: $(crossings_base).inputs
	rm -f $@
	image=0; edited=0; \
	$(PYTHON) scripts/crossings.py $(crossings_netlist) $(crossings_delays) --output $(crossings_base).txt || image=1; \
	$(PYTHON) scripts/netlist_edit.py $(crossings_netlist) $(crossings_base)-reclocked.json \
	  --cell 'store\.write_sync\.chain\[0\]\.flop\[0\]\.' --clock-of 'store\.write_export\.copy0\.' || edited=1; \
	! $(PYTHON) scripts/crossings.py $(crossings_base)-reclocked.json $(crossings_delays) \
	  --output $(crossings_base)-reclocked.txt > /dev/null || edited=1; \
	grep -q "not a listed crossing: clk_rx[ab] .*store\.write_sync\.flop\[0\] to clk_core .*store\.write_sync\.flop\[1\]" \
	  $(crossings_base)-reclocked.txt || edited=1; \
	$(PYTHON) scripts/netlist_edit.py $(crossings_netlist) $(crossings_base)-rewired.json \
	  --cell 'store\.write_sync\.chain\[0\]\.flop\[1\]\.' --input-from 'store\.write_export\.copy0\.' || edited=1; \
	! $(PYTHON) scripts/crossings.py $(crossings_base)-rewired.json $(crossings_delays) \
	  --output $(crossings_base)-rewired.txt > /dev/null || edited=1; \
	grep -q "not a listed crossing: clk_rx[ab] .*store\.write_export to clk_core .*store\.write_sync\.flop\[1\]" \
	  $(crossings_base)-rewired.txt || edited=1; \
	$(PYTHON) scripts/netlist_edit.py $(crossings_netlist) $(crossings_base)-flag.json \
	  --cell 'rxa_flags\.level_view\.chain\[0\]\.flop\[1\]\.' --input-from 'rxa_flags\.flag_bit\[0\]\.stretch\.copy0\.' || edited=1; \
	! $(PYTHON) scripts/crossings.py $(crossings_base)-flag.json $(crossings_delays) \
	  --output $(crossings_base)-flag.txt > /dev/null || edited=1; \
	grep -q "not a listed crossing: clk_rxa .*rxa_flags\.flag_bit\[0\]\.stretch to clk_core .*rxa_flags\.level_view\.flop\[1\]" \
	  $(crossings_base)-flag.txt || edited=1; \
	rm -f $(crossings_base)-reclocked.json $(crossings_base)-rewired.json $(crossings_base)-flag.json; \
	if [ $$edited -eq 0 ]; then echo "crossings: reclocked and bypassed synchronizers rejected as expected"; \
	else echo "crossings: FAIL an edited netlist was not rejected for its broken synchronizer, see $(crossings_base)-*.txt"; fi; \
	[ $$image -eq 0 ] && [ $$edited -eq 0 ]
	touch $@
endif

# the same check end to end on a small design with three clocks, and routed delays pushed over their bounds
CROSSINGS_PROBE := $(BUILD)/crossings/probe
CROSSINGS_PROBE_FILES := $(call file_list,tests/cases/crossings/crossing_probe.f)

crossings-test: $(CROSSINGS_PROBE)/passed

$(CROSSINGS_PROBE)/inputs: FORCE
	@$(STAMP) $@ tests/cases/crossings/crossing_probe.f $(CROSSINGS_PROBE_FILES) tests/cases/crossings/crossing_probe.lpf \
	  scripts/crossings.py scripts/netlist_edit.py mk/crossings.mk "=$$($(YOSYS) -V)" "=$$($(NEXTPNR) --version 2>&1)"

$(CROSSINGS_PROBE)/passed: $(CROSSINGS_PROBE)/inputs
	$(YOSYS) -q -l $(CROSSINGS_PROBE)/synth.log \
	  -p '$(call synth_script,tests/cases/crossings/crossing_probe.f,crossing_probe,$(CROSSINGS_PROBE),$(CROSSINGS_PROBE)/probe.json)'
	rm -f $(CROSSINGS_PROBE)/routed.json $(CROSSINGS_PROBE)/report.json $(CROSSINGS_PROBE)/routed.sdf
	$(NEXTPNR) $(DEVICE) --json $(CROSSINGS_PROBE)/probe.json --lpf tests/cases/crossings/crossing_probe.lpf \
	  --placer static --seed 1 --threads 3 --write $(CROSSINGS_PROBE)/routed.json --sdf $(CROSSINGS_PROBE)/routed.sdf \
	  --report $(CROSSINGS_PROBE)/report.json --detailed-timing-report --log $(CROSSINGS_PROBE)/nextpnr.log \
	  > $(CROSSINGS_PROBE)/stdout.log 2>&1
	$(MAKE) --no-print-directory crossings RUN=$(CROSSINGS_PROBE) CROSSINGS_PREFIX= CROSSINGS_OUT=$(CROSSINGS_PROBE)
	grep -q "^gray .*store\.write_sync\.flop\[0\] .* met$$" $(CROSSINGS_PROBE)/crossings.txt
	grep -q "report has 1 crossing endpoints that the netlist trace did not find" $(CROSSINGS_PROBE)/crossings-reclocked.txt
	sed -E '/INTERCONNECT store\.write_export\.copy0\.q_TRELLIS_FF_Q\/Q store\.write_sync/ s/\([0-9]+:[0-9]+:[0-9]+\)/(9000:9000:9000)/g' \
	  $(CROSSINGS_PROBE)/routed.sdf > $(CROSSINGS_PROBE)/slow.sdf
	! $(PYTHON) scripts/crossings.py $(CROSSINGS_PROBE)/routed.json --sdf $(CROSSINGS_PROBE)/slow.sdf \
	  --output $(CROSSINGS_PROBE)/slow.txt > /dev/null
	grep -q "bound not met: store\.write_sync\.flop\[0\] (skew" $(CROSSINGS_PROBE)/slow.txt
	grep -q "^tmr_sync .* slip_toggles .*rate_cross\.toggle_sync\.flop\[0\] .* met$$" $(CROSSINGS_PROBE)/crossings.txt
	sed -E '/INTERCONNECT slip_toggles\.copy0\.q_TRELLIS_FF_Q\/Q rate_cross\.toggle_sync/ s/\([0-9]+:[0-9]+:[0-9]+\)/(12000:12000:12000)/g' \
	  $(CROSSINGS_PROBE)/routed.sdf > $(CROSSINGS_PROBE)/slow-toggle.sdf
	! $(PYTHON) scripts/crossings.py $(CROSSINGS_PROBE)/routed.json --sdf $(CROSSINGS_PROBE)/slow-toggle.sdf \
	  --output $(CROSSINGS_PROBE)/slow-toggle.txt > /dev/null
	grep -q "bound not met: rate_cross\.toggle_sync\.flop\[0\] (delay" $(CROSSINGS_PROBE)/slow-toggle.txt
	! $(PYTHON) scripts/crossings.py $(CROSSINGS_PROBE)/routed.json --output $(CROSSINGS_PROBE)/nodelay.txt > /dev/null
	grep -q "no routed delays given" $(CROSSINGS_PROBE)/nodelay.txt
	@echo "crossings-test: probe passed, and an untraced endpoint, an over-bound skew, an over-bound toggle delay and missing delays were rejected"
	touch $@
