GATE := $(BUILD)/gate
GATE_NETLIST := $(BUILD)/flow/synth/corvina_top.json
GATE_CELLS := $(shell $(YOSYS)-config --datdir)/ecp5
GATE_RUN := sh tb/run.sh
GATE_RUN_US := 400

.PHONY: gate-smoke

# The netlist's top is renamed so that the wrapper in sim/gate can take the testbench's SHORT
# parameter. cells_sim.v declares DP16KD as an empty box, so the two files it includes are read
# in its place, and a module defined twice is an error.
GATE_CONVERT := read_json $(GATE_NETLIST); rename corvina_top corvina_top_netlist; \
  write_verilog -noattr $(GATE)/corvina_top.v
GATE_MODELS := sim/gate/DP16KD.sv sim/gate/MULT18X18D.sv sim/gate/corvina_top.sv
GATE_LIBRARY := $(GATE_CELLS)/common_sim.vh $(GATE_CELLS)/ccu2c_sim.vh
GATE_SOURCES := $(ECP5_SIM_FILES) $(GATE_MODELS) $(GATE_LIBRARY) $(filter %_pkg.sv,$(RTL_FILES)) \
  $(GATE)/corvina_top.v $(MODEL_FILES) tb/prbs_pkg.sv tb/transport_delay.sv tb/spi_host.sv tb/discrete_check.sv tb/tb_top.sv
GATE_WARNINGS := -Wno-fatal -Werror-MODDUP -Werror-USERFATAL -Wno-ZERODLY
GATE_VFLAGS := --binary --timing --timescale 1ns/1fs -j $(VJOBS) $(GATE_WARNINGS) +define+CORVINA_INJECT \
  +define+NO_INCLUDES +define+CORVINA_NETLIST_SHORT=0 -I$(GATE)/include -Itb -GSHORT=0 --top-module tb_top

$(GATE)/inputs: $(GATE_NETLIST) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(GATE_NETLIST) $(filter-out $(GATE)/%,$(GATE_SOURCES)) tb/tb_paths_gate.svh \
	  rtl/rtl.f sim/ecp5/models.f model/model.f "=$(GATE_CONVERT)" "=$(GATE_VFLAGS)" \
	  "=$$($(YOSYS) -V)" "=$$($(VERILATOR) --version)"

# the build takes about 35 minutes and 4.2 GB with two jobs
$(GATE)/obj/Vtb_top: $(GATE)/inputs
	$(YOSYS) -q -l $(GATE)/convert.log -p '$(GATE_CONVERT)'
	mkdir -p $(GATE)/include
	cp tb/tb_paths_gate.svh $(GATE)/include/tb_paths.svh
	$(VERILATOR) $(GATE_VFLAGS) -Mdir $(GATE)/obj -o Vtb_top $(GATE_SOURCES) > $(GATE)/build.log 2>&1 \
	  || { tail -n 30 $(GATE)/build.log; exit 1; }
	grep 'Verilator: Walltime' $(GATE)/build.log

# The image runs in full frames for 400 us, which frames the link and compares every
# tributary for about 37,000 bits, but stops long before the stores settle. A second DP16KD
# model, a frame length that differs from the netlist's, the planted source fault, a voter
# input held inverted and a store read bit held at zero on the netlist must each fail.
gate-smoke: $(GATE)/obj/Vtb_top
	! $(VERILATOR) --lint-only $(GATE_WARNINGS) +define+NO_INCLUDES -I$(GATE_CELLS) --top-module DP16KD \
	  sim/gate/DP16KD.sv $(GATE_CELLS)/cells_sim.v > $(GATE)/duplicate.log 2>&1
	grep -q "Duplicate declaration of module: 'DP16KD'" $(GATE)/duplicate.log
	printf 'module corvina_top_netlist;\nendmodule\n' > $(GATE)/empty_netlist.v
	! $(VERILATOR) --lint-only $(GATE_WARNINGS) +define+CORVINA_NETLIST_SHORT=0 -GSHORT=1 --top-module corvina_top \
	  sim/gate/corvina_top.sv $(GATE)/empty_netlist.v > $(GATE)/mismatch.log 2>&1
	grep -q "testbench SHORT=1 against a netlist synthesized with SHORT=0" $(GATE)/mismatch.log
	status=0; \
	$(GATE_RUN) $(GATE)/smoke.log $< +seed=1 +run_us=$(GATE_RUN_US) +stats=0 & smoke=$$!; \
	$(GATE_RUN) --expect-fail "tributary 5 bit-exact" $(GATE)/negative.log $< +seed=2 +fault=source \
	  +run_us=$(GATE_RUN_US) +stats=0 & negative=$$!; \
	{ $(GATE_RUN) --expect-fail "no voter disagreement outside injected upsets" $(GATE)/negative-voter.log $< \
	    +seed=3 +run_us=100 +stats=0 +netlist_upset_us=80 && \
	  $(GATE_RUN) --expect-fail "no RAM error flags without injected errors" $(GATE)/negative-ram.log $< \
	    +seed=4 +run_us=300 +stats=0 +netlist_ram_fault_us=250; } & probes=$$!; \
	wait $$smoke || status=1; wait $$negative || status=1; wait $$probes || status=1; \
	[ $$status -eq 0 ]
	[ $$(grep -c '^pass  tributary [0-9]* bit-exact' $(GATE)/smoke.log) -eq 16 ]
	grep -q '^pass  link keeps frame' $(GATE)/smoke.log
	grep -q '^pass  no RAM error flags without injected errors' $(GATE)/smoke.log
	grep -q '^pass  monitor snapshot and readout valid' $(GATE)/smoke.log
	@echo "gate-smoke: not run at gate level: store fill near the setpoint and its statistics (the run ends"
	@echo "  before 6 ms), store overflow (nothing is dropped, so the monitor's drop counts are compared at zero"
	@echo "  only), upset and RAM error injection and the monitor's single-upset checks (no registry in the"
	@echo "  netlist), justification flip at the framer output and domain resets (no force points), loop"
	@echo "  values against the reference arithmetic (no loop probes)"
