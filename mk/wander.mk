WANDER := $(BUILD)/wander
WANDER_VFLAGS := --binary --timing --timescale 1ns/1fs -j $(VJOBS) -O3 -CFLAGS -O2 -Wno-fatal

# the shared tributary engine replaces trib_loop once its files are in place
WANDER_RTL ?= rtl/core
ifneq ($(wildcard $(WANDER_RTL)/trib_engine.sv),)
WANDER_LOOP := $(WANDER_RTL)/loop_pkg.sv rtl/common/tmr_copy.sv rtl/common/tmr_majority.sv $(WANDER_RTL)/loop_reg.sv \
  $(WANDER_RTL)/trib_engine.sv $(WANDER_RTL)/loop_copy.sv
WANDER_VFLAGS += +define+WANDER_ENGINE
else
WANDER_LOOP := $(WANDER_RTL)/loop_pkg.sv rtl/common/tmr_copy.sv rtl/common/tmr_vote.sv rtl/common/tmr_reg.sv \
  rtl/common/tmr_reg_split.sv $(WANDER_RTL)/trib_loop.sv
endif
WANDER_SOURCES := rtl/common/corvina_pkg.sv $(WANDER_LOOP) model/desync_pkg.sv tb/wander/wander_pkg.sv \
  tb/wander/wander_tb.sv

# every case runs for at least one second of tributary time
WANDER_CASES := offset-100 offset-30 offset0 offset+45 offset+100 drift-40 drift-0.01 holdover-100 los-100
WANDER_ARGS_offset-100 := +offset_ppm=-100
WANDER_ARGS_offset-30 := +offset_ppm=-30
WANDER_ARGS_offset0 := +offset_ppm=0
WANDER_ARGS_offset+45 := +offset_ppm=45
WANDER_ARGS_offset+100 := +offset_ppm=100
WANDER_ARGS_drift-40 := +offset_ppm=0 +drift_ppm_per_ms=40
WANDER_ARGS_drift-0.01 := +offset_ppm=-60 +drift_ppm_per_ms=0.01
WANDER_ARGS_holdover-100 := +offset_ppm=100 +outage_at_s=0.6 +outage_us=100 +run_s=1.6
WANDER_ARGS_los-100 := +offset_ppm=100 +los_at_s=0.6 +los_us=100 +run_s=1.6

.PHONY: wander

$(WANDER)/Vwander_tb: $(WANDER_SOURCES) mk/wander.mk
	mkdir -p $(WANDER)
	$(VERILATOR) $(WANDER_VFLAGS) --top-module wander_tb -Mdir $(WANDER)/obj -o ../Vwander_tb $(WANDER_SOURCES)

# Every case runs, and a failed build fails them all. The planted pair shows that the tolerance
# check turns on the measured duration and rate fed forward without their filters in the model.
# The planted ki step in the model must be caught by the RTL comparison.
wander:
	@mkdir -p $(WANDER); rm -f $(WANDER)/built; failed=0; \
	if $(MAKE) --no-print-directory $(WANDER)/Vwander_tb > $(WANDER)/build.log 2>&1; then touch $(WANDER)/built; \
	else echo "wander: build failed, see $(WANDER)/build.log"; tail -n 5 $(WANDER)/build.log; fi; \
	$(foreach case,$(WANDER_CASES), \
	  if [ -f $(WANDER)/built ]; then \
	    $(TB_RUN) $(WANDER)/$(case).log $(WANDER)/Vwander_tb +name=$(case) $(WANDER_ARGS_$(case)) || failed=$$((failed + 1)); \
	    sed -n '/^  stretch/,/^  output offset/p' $(WANDER)/$(case).log; \
	  else failed=$$((failed + 1)); fi;) \
	$(TB_RUN) $(WANDER)/control-tolerance.log $(WANDER)/Vwander_tb \
	  +name=control +offset_ppm=45 +run_s=1.0 || failed=$$((failed + 1)); \
	$(TB_RUN) --expect-fail "planted wander within tolerance" $(WANDER)/negative-tolerance.log $(WANDER)/Vwander_tb \
	  +name=planted +offset_ppm=45 +run_s=1.0 +feed_unfiltered=1 || failed=$$((failed + 1)); \
	$(TB_RUN) --expect-fail "fault loop agrees with the RTL" $(WANDER)/negative-rtl.log $(WANDER)/Vwander_tb \
	  +name=fault +offset_ppm=45 +run_s=1.0 +model_fault=1 || failed=$$((failed + 1)); \
	echo "wander: $$failed failed"; \
	[ $$failed -eq 0 ]
