UNIT_CLOCK := $(BUILD)/unit-clock
UNIT_CLOCK_VFLAGS := --binary --timing --timescale 1ns/1fs -j $(VJOBS) +define+CORVINA_INJECT -Wno-ZERODLY -CFLAGS -O2
UNIT_CLOCK_SOURCES := $(ECP5_SIM_FILES) $(RTL_FILES) tb/unit/clock/pll_probe.sv
UNIT_CLOCK_TESTS := ref_monitor_tb tx_timing_tb clock_reset_tb tmr_sync_tb

# name:expect:test:arguments, with expect pass or fail=word (a word of the check that must fail)
UNIT_CLOCK_RUNS := \
  ref-accept-0:pass:ref_monitor_tb:+part=gates,+ppm=0,+expect=accept,+seed=1 \
  ref-accept-plus20:pass:ref_monitor_tb:+part=gates,+ppm=20,+expect=accept,+seed=2 \
  ref-accept-minus20:pass:ref_monitor_tb:+part=gates,+ppm=-20,+expect=accept,+seed=3 \
  ref-reject-plus1600:pass:ref_monitor_tb:+part=gates,+ppm=1600,+expect=reject,+seed=4 \
  ref-reject-minus1600:pass:ref_monitor_tb:+part=gates,+ppm=-1600,+expect=reject,+seed=5 \
  ref-loss:pass:ref_monitor_tb:+part=loss,+stops=20,+seed=6 \
  ref-accept-plus250:pass:ref_monitor_tb:+part=gates,+ppm=250,+expect=accept,+gates=400,+seed=9 \
  ref-accept-minus250:pass:ref_monitor_tb:+part=gates,+ppm=-250,+expect=accept,+gates=400,+seed=10 \
  ref-range-plus3200:pass:ref_monitor_tb:+part=range,+ppm=3200,+seed=41 \
  ref-range-minus3200:pass:ref_monitor_tb:+part=range,+ppm=-3200,+seed=42 \
  ref-settle-0:pass:ref_monitor_tb:+part=settle,+ppm=0,+gates=400,+seed=51 \
  ref-settle-plus150:pass:ref_monitor_tb:+part=settle,+ppm=150,+gates=400,+seed=52 \
  ref-settle-minus150:pass:ref_monitor_tb:+part=settle,+ppm=-150,+gates=400,+seed=53 \
  ref-settle-plus266:pass:ref_monitor_tb:+part=settle,+ppm=266,+gates=400,+seed=54 \
  ref-settle-minus266:pass:ref_monitor_tb:+part=settle,+ppm=-266,+gates=400,+seed=55 \
  ref-settle-plus400:pass:ref_monitor_tb:+part=settle,+ppm=400,+gates=400,+seed=56 \
  ref-settle-minus400:pass:ref_monitor_tb:+part=settle,+ppm=-400,+gates=400,+seed=57 \
  ref-settle-plus600:pass:ref_monitor_tb:+part=settle,+ppm=600,+gates=400,+seed=58 \
  ref-settle-minus600:pass:ref_monitor_tb:+part=settle,+ppm=-600,+gates=400,+seed=59 \
  ref-settle-plus800:pass:ref_monitor_tb:+part=settle,+ppm=800,+gates=400,+seed=60 \
  ref-settle-minus800:pass:ref_monitor_tb:+part=settle,+ppm=-800,+gates=400,+seed=61 \
  ref-settle-plus900:pass:ref_monitor_tb:+part=settle,+ppm=900,+gates=400,+seed=62 \
  ref-settle-minus900:pass:ref_monitor_tb:+part=settle,+ppm=-900,+gates=400,+seed=63 \
  ref-settle-plus1000:pass:ref_monitor_tb:+part=settle,+ppm=1000,+gates=400,+seed=64 \
  ref-settle-minus1000:pass:ref_monitor_tb:+part=settle,+ppm=-1000,+gates=400,+seed=65 \
  ref-settle-plus1100:pass:ref_monitor_tb:+part=settle,+ppm=1100,+gates=400,+seed=66 \
  ref-settle-minus1100:pass:ref_monitor_tb:+part=settle,+ppm=-1100,+gates=400,+seed=67 \
  ref-settle-plus1200:pass:ref_monitor_tb:+part=settle,+ppm=1200,+gates=400,+seed=68 \
  ref-settle-minus1200:pass:ref_monitor_tb:+part=settle,+ppm=-1200,+gates=400,+seed=69 \
  ref-settle-plus1333:pass:ref_monitor_tb:+part=settle,+ppm=1333,+gates=400,+seed=70 \
  ref-settle-minus1333:pass:ref_monitor_tb:+part=settle,+ppm=-1333,+gates=400,+seed=71 \
  ref-settle-plus1600:pass:ref_monitor_tb:+part=settle,+ppm=1600,+gates=400,+seed=72 \
  ref-settle-minus1600:pass:ref_monitor_tb:+part=settle,+ppm=-1600,+gates=400,+seed=73 \
  ref-settle-plus2000:pass:ref_monitor_tb:+part=settle,+ppm=2000,+gates=400,+seed=74 \
  ref-settle-minus2000:pass:ref_monitor_tb:+part=settle,+ppm=-2000,+gates=400,+seed=75 \
  ref-settle-plus2800:pass:ref_monitor_tb:+part=settle,+ppm=2800,+gates=400,+seed=76 \
  ref-settle-minus2800:pass:ref_monitor_tb:+part=settle,+ppm=-2800,+gates=400,+seed=77 \
  ref-drift-plus2500:pass:ref_monitor_tb:+part=drift,+ppm=2500,+gates=200,+seed=78 \
  ref-drift-minus2500:pass:ref_monitor_tb:+part=drift,+ppm=-2500,+gates=200,+seed=79 \
  ref-drift-plus1000:pass:ref_monitor_tb:+part=drift,+ppm=1000,+gates=200,+seed=80 \
  ref-drift-minus1000:pass:ref_monitor_tb:+part=drift,+ppm=-1000,+gates=200,+seed=81 \
  ref-negative-swap:fail=accepted:ref_monitor_tb:+part=gates,+ppm=0,+expect=accept,+gates=50,+fault=swap,+seed=7 \
  ref-negative-nostop:fail=declared:ref_monitor_tb:+part=loss,+stops=2,+fault=nostop,+seed=8 \
  ref-negative-noramp:fail=declared:ref_monitor_tb:+part=range,+ppm=3200,+fault=noramp,+seed=43 \
  timing-plus40:pass:tx_timing_tb:+ref_ppm=40,+osc_ppm=7,+seed=11 \
  timing-minus40:pass:tx_timing_tb:+ref_ppm=-40,+osc_ppm=-13,+seed=12 \
  timing-plus150:pass:tx_timing_tb:+ref_ppm=150,+osc_ppm=7,+seed=13 \
  timing-negative-range:fail=tracks:tx_timing_tb:+fault=out_of_range,+window_us=500,+return_window_us=300,+seed=14 \
  timing-negative-nostop:fail=declared:tx_timing_tb:+fault=no_stop,+window_us=300,+return_window_us=300,+seed=15 \
  reset-pllt-last:pass:clock_reset_tb:+lock_c_ns=25000,+lock_t_ns=40000,+seed=21 \
  reset-pllc-last:pass:clock_reset_tb:+lock_c_ns=40000,+lock_t_ns=25000,+seed=22 \
  reset-plll-last:pass:clock_reset_tb:+lock_l_ns=40000,+lock_c_ns=25000,+lock_t_ns=10000,+seed=23 \
  reset-drop-in-sequence:pass:clock_reset_tb:+scenario=drop_in_sequence,+seed=24 \
  reset-negative-late-cell:fail=edge-clock:clock_reset_tb:+fault=late_cell,+seed=25 \
  reset-negative-running-clock:fail=edge-clock:clock_reset_tb:+fault=running_clock,+seed=29 \
  reset-negative-early-lock:fail=three:clock_reset_tb:+fault=early_lock,+lock_t_ns=40000,+seed=26 \
  reset-negative-por:fail=nothing:clock_reset_tb:+fault=por_pulse,+seed=27 \
  reset-negative-no-loss:fail=alarm:clock_reset_tb:+fault=no_loss,+seed=28 \
  sync-steady:pass:tmr_sync_tb:+run_us=2000,+seed=31 \
  sync-negative-offset:fail=steady:tmr_sync_tb:+fault=offset,+run_us=200,+seed=32 \
  sync-negative-no-hold:fail=raises:tmr_sync_tb:+fault=nohold,+run_us=200,+seed=33

# a subset by name pattern, for example UNIT_CLOCK_ONLY='ref-settle-% ref-drift-%'
UNIT_CLOCK_ONLY ?= %
UNIT_CLOCK_SELECTED := $(foreach run,$(UNIT_CLOCK_RUNS),$(if $(filter $(UNIT_CLOCK_ONLY),$(firstword $(subst :, ,$(run)))),$(run)))
UNIT_CLOCK_BUILT := $(filter $(foreach run,$(UNIT_CLOCK_SELECTED),$(word 3,$(subst :, ,$(run)))),$(UNIT_CLOCK_TESTS))

.PHONY: unit-clock

# a failed build leaves no binary, so its runs count as failed
$(UNIT_CLOCK)/%/Vtest: tb/unit/clock/%.sv $(UNIT_CLOCK_SOURCES) rtl/rtl.f sim/ecp5/models.f scripts/lint.vlt mk/unit_clock.mk
	rm -f $@
	$(VERILATOR) $(UNIT_CLOCK_VFLAGS) --top-module $* -Mdir $(@D) -o Vtest scripts/lint.vlt $(UNIT_CLOCK_SOURCES) $<

unit-clock:
	@mkdir -p $(UNIT_CLOCK)/logs
	@for test in $(UNIT_CLOCK_BUILT); do \
	  $(MAKE) --no-print-directory $(UNIT_CLOCK)/$$test/Vtest > $(UNIT_CLOCK)/logs/$$test-build.log 2>&1 || \
	    { echo "$$test: build failed, see $(UNIT_CLOCK)/logs/$$test-build.log"; tail -n 5 $(UNIT_CLOCK)/logs/$$test-build.log; }; \
	done
	@sh tb/unit/clock/run.sh $(UNIT_CLOCK) $(UNIT_CLOCK_SELECTED)
