FOURSTATE := $(BUILD)/fourstate
FOURSTATE_SOURCES := $(ECP5_SIM_FILES) $(RTL_FILES) tb/fourstate_tb.sv
FOURSTATE_FLAGS := -g2012 -s fourstate_tb
FOURSTATE_RUN := sh tb/run.sh
# a run that hangs or crawls is cut off and fails for want of a summary line
FOURSTATE_VVP := timeout 1200 vvp -n

.PHONY: fourstate

$(FOURSTATE)/inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FOURSTATE_SOURCES) rtl/rtl.f sim/ecp5/models.f tb/run.sh mk/fourstate.mk \
	  "=$(FOURSTATE_FLAGS)" "=$$($(IVERILOG) -V 2>&1 | head -1)"

# Icarus reports every always_comb that reads part of a vector as sensitive to all of it, so
# those notes go to the log and only other messages are shown
$(FOURSTATE)/fourstate_tb.vvp: $(FOURSTATE)/inputs
	$(IVERILOG) $(FOURSTATE_FLAGS) -o $@ $(FOURSTATE_SOURCES) > $(FOURSTATE)/compile.log 2>&1 \
	  || { grep -v 'constant selects in always_' $(FOURSTATE)/compile.log; false; }
	@grep -v 'constant selects in always_' $(FOURSTATE)/compile.log || true

$(FOURSTATE)/nominal.passed: $(FOURSTATE)/fourstate_tb.vvp
	$(FOURSTATE_RUN) $(FOURSTATE)/nominal.log $(FOURSTATE_VVP) $< +check_us=200
	touch $@

# planted faults, each forced to X after release and caught at a port
$(FOURSTATE)/negative-idle.passed: $(FOURSTATE)/fourstate_tb.vvp
	$(FOURSTATE_RUN) --expect-fail "port link_up" $(FOURSTATE)/negative-idle.log $(FOURSTATE_VVP) $< \
	  +plant=frame_idle +plant_us=5 +check_us=10
	touch $@

$(FOURSTATE)/negative-lane.passed: $(FOURSTATE)/fourstate_tb.vvp
	$(FOURSTATE_RUN) --expect-fail "port lane_out\[3\]" $(FOURSTATE)/negative-lane.log $(FOURSTATE_VVP) $< \
	  +plant=lane_bits +plant_us=5 +check_us=10
	touch $@

fourstate: $(FOURSTATE)/negative-idle.passed $(FOURSTATE)/negative-lane.passed $(FOURSTATE)/nominal.passed
