TB := $(BUILD)/tb
TB_RUN := sh tb/run.sh
TB_VFLAGS := --binary --timing --timescale 1ns/1fs -j $(VJOBS) -O3 -CFLAGS -O2 +define+CORVINA_INJECT -Wno-fatal -Wno-ZERODLY -Itb
TB_SOURCES := $(ECP5_SIM_FILES) $(RTL_FILES) $(MODEL_FILES) tb/prbs_pkg.sv tb/transport_delay.sv tb/spi_host.sv tb/discrete_check.sv tb/tb_top.sv
TB_INPUTS := $(TB_SOURCES) tb/tb_paths.svh rtl/rtl.f sim/ecp5/models.f model/model.f mk/tb.mk
UNIT_SOURCES := $(ECP5_SIM_FILES) $(RTL_FILES)
UNIT_TESTS := tmr_tb store_reset_tb gearbox_reset_tb loop_tb rate_tb monitor_smoke_tb monitor_tb monitor_sources_tb regbus_tb \
  regmap_tb

.PHONY: sim-short sim-full sim-full-reset-tx sim-campaign unit-test

# each domain reset alone, issued through SOFT_RESET in mid-traffic
RESET_DOMAINS := reg rx_a rx_b core tx ref

# top-level testbench

$(TB)/short/Vtb_top: $(TB_INPUTS)
	mkdir -p $(TB)
	$(VERILATOR) $(TB_VFLAGS) -GSHORT=1 --top-module tb_top -Mdir $(TB)/short -o Vtb_top $(TB_SOURCES)

$(TB)/full/Vtb_top: $(TB_INPUTS)
	mkdir -p $(TB)
	$(VERILATOR) $(TB_VFLAGS) -GSHORT=0 --top-module tb_top -Mdir $(TB)/full -o Vtb_top $(TB_SOURCES)

# Every short-frame run is a target of its own, so the runs go side by side under make -j.
# A run with SHORT_EXPECT_<run> set is a planted fault that must fail on exactly that check.
SHORT_RUNS := nominal negative negative-holdover negative-miso ref-ramp negative-wrap \
  negative-reset-source negative-reset-alarm negative-reset-late $(addprefix reset-,$(RESET_DOMAINS)) \
  reset-core-steps power-on-spi negative-cs-view negative-first-cycle-expect negative-first-cycle-place \
  ci-outage ci-upset ci-jc ci-ram negative-monitor negative-loop reset-tx-early reset-tx-middle reset-tx-late \
  reset-tx-overhead reset-tx-none negative-stat-copy negative-miso-command
SHORT_ARGS_nominal := +seed=1
SHORT_ARGS_negative := +seed=2 +fault=source +run_us=300
SHORT_EXPECT_negative := tributary 5 bit-exact
SHORT_ARGS_negative-holdover := +seed=2 +outage_at_us=250 +outage_us=1000 +run_us=400
SHORT_EXPECT_negative-holdover := transmit timing follows term_ref
SHORT_ARGS_negative-miso := +seed=2 +fault=miso +run_us=150
SHORT_EXPECT_negative-miso := register ID
SHORT_ARGS_negative-monitor := +seed=2 +fault=monitor +run_us=300
SHORT_ARGS_negative-stat-copy := +seed=2 +fault=stat_copy +run_us=300
SHORT_EXPECT_negative-stat-copy := outer JC and STAT copies equal their voted fields
SHORT_ARGS_negative-miso-command := +seed=2 +fault=miso_command +run_us=300
SHORT_EXPECT_negative-miso-command := spi_miso low in bits 55 to 40 and in writes
SHORT_EXPECT_negative-monitor := single upsets counted in their groups
SHORT_ARGS_negative-loop := +seed=2 +fault=loop +run_us=250
SHORT_EXPECT_negative-loop := tributary loops follow the reference arithmetic
SHORT_ARGS_ref-ramp := +seed=18 +ref_ramp_at_us=200 +ref_ramp_ppm_per_us=20 +ref_ramp_to_ppm=3200
SHORT_ARGS_negative-reset-source := +seed=26 +domain_reset=core +run_us=600 +fault=source +fault_bit=70000
SHORT_EXPECT_negative-reset-source := tributary 5 bit-exact after recovery
SHORT_ARGS_negative-reset-alarm := +seed=27 +domain_reset=rx_b +run_us=260 +fault=alarm
SHORT_EXPECT_negative-reset-alarm := alarm of rx_b set before its reset and cleared
SHORT_ARGS_negative-reset-late := +seed=28 +domain_reset=core +run_us=260 +fault=late_probe
SHORT_EXPECT_negative-reset-late := store read side ignores
SHORT_ARGS_reset-reg := +seed=20 +domain_reset=reg +run_us=600
SHORT_ARGS_reset-rx_a := +seed=21 +domain_reset=rx_a +run_us=600
SHORT_ARGS_reset-rx_b := +seed=22 +domain_reset=rx_b +run_us=600
SHORT_ARGS_reset-core := +seed=23 +domain_reset=core +run_us=600
SHORT_ARGS_reset-tx := +seed=24 +domain_reset=tx +run_us=600
SHORT_ARGS_reset-ref := +seed=25 +domain_reset=ref +run_us=600

# SPI reads and writes in progress as the reg hard reset ends, after PLL_L lock and after por_n pulses,
# then reads and writes whose spi_cs_n falls either side of the first reg edge after a por_n pulse
SHORT_ARGS_power-on-spi := +seed=29 +por_us=1.5 +power_on_access=1

# The slave's cs_n view is held high through the reset and its first reg edge, so a transaction
# that begins before that edge is served.
SHORT_ARGS_negative-cs-view := $(SHORT_ARGS_power-on-spi) +fault=cs_view_high
SHORT_EXPECT_negative-cs-view := SPI read with spi_cs_n falling before the first reg edge

# The four first-cycle cases with their expected outcomes swapped, or with every fall of spi_cs_n
# moved out of its window, must fail on exactly those four checks.
FIRST_CYCLE_CHECK := SPI (read|write) with spi_cs_n falling (in the first reg cycle|before the first reg edge) after the reg hard reset

$(TB)/short/negative-first-cycle-%.passed: $(TB)/short/Vtb_top mk/tb.mk
	! $< $(SHORT_ARGS_power-on-spi) +fault=first_cycle_$* > $(TB)/short/negative-first-cycle-$*.log 2>&1
	grep -q '^[0-9]* passed, 4 failed$$' $(TB)/short/negative-first-cycle-$*.log
	test $$(grep -Ec '^FAIL  $(FIRST_CYCLE_CHECK)' $(TB)/short/negative-first-cycle-$*.log) -eq 4
	@echo "$(TB)/short/negative-first-cycle-$*.log: the four first-cycle checks failed on +fault=first_cycle_$*"
	touch $@

# Thirty core resets in traffic while the timing loop steps both PLLs forward to follow a term_ref
# 230 ppm fast, and every fifth reset is asserted inside a PHASESTEP pulse, alternately of PLL_C and
# PLL_T. The PLL models stop the run on a phase-port violation.
SHORT_ARGS_reset-core-steps := +seed=34 +domain_reset=core +osc_ppm=0 +ref_ppm=230 +reset_repeat=30 \
  +reset_aim_every=5 +run_us=900

# tx resets placed early, in the middle and late in a short frame, judged frame by frame. The stop
# covers most of a short frame, so these three meet the outer alignment words; the stop of
# reset-tx-overhead begins just after them and takes the STAT and JC copies of the outer overhead,
# and that of reset-tx-none lies between the overhead and the next frame's alignment words.
TX_RESET_ARGS := +domain_reset=tx +recovery_us=50
SHORT_ARGS_reset-tx-early := +seed=40 +reset_phase_us=0.1 +domain_reset_at_us=170 +run_us=260 +stop_meets=outer \
  $(TX_RESET_ARGS)
SHORT_ARGS_reset-tx-middle := +seed=41 +reset_phase_us=0.8 +domain_reset_at_us=200 +run_us=290 +stop_meets=outer \
  $(TX_RESET_ARGS)
SHORT_ARGS_reset-tx-late := +seed=42 +reset_phase_us=1.5 +domain_reset_at_us=170 +run_us=260 +stop_meets=outer \
  $(TX_RESET_ARGS)
SHORT_ARGS_reset-tx-overhead := +seed=40 +reset_phase_us=0.2 +domain_reset_at_us=170 +run_us=260 +stop_meets=overhead \
  $(TX_RESET_ARGS)
SHORT_ARGS_reset-tx-none := +seed=40 +reset_phase_us=0.3 +domain_reset_at_us=170 +run_us=260 +stop_meets=none \
  $(TX_RESET_ARGS)

# one of each fault the campaigns cover in full: an outage, an upset, a JC flip, a RAM error
CI_UPSET_MATCH ?= control1.framer
SHORT_ARGS_ci-outage := +seed=30 +outage_at_us=200 +outage_us=10 +run_us=500
SHORT_ARGS_ci-upset := +seed=31 +upsets=1 +upset_match=$(CI_UPSET_MATCH) +run_us=400
SHORT_ARGS_ci-jc := +seed=32 +jc_flip=framer +jc_flip_count=1 +run_us=400
SHORT_ARGS_ci-ram := +seed=33 +ram_error_bits=1 +ram_error_first=0 +ram_error_count=1 +run_us=400

$(TB)/short/%.passed: $(TB)/short/Vtb_top mk/tb.mk
	$(TB_RUN) $(if $(SHORT_EXPECT_$*),--expect-fail "$(SHORT_EXPECT_$*)") $(TB)/short/$*.log $< $(SHORT_ARGS_$*)
	touch $@

$(TB)/short/negative-wrap.passed: $(TB)/short/Vtb_top mk/tb.mk
	! $< +seed=2 +fault=wrap +run_us=200 > $(TB)/short/negative-wrap.log 2>&1
	grep -q "wrap register of slot .* disagrees with its accumulator" $(TB)/short/negative-wrap.log
	@echo "$(TB)/short/negative-wrap.log: forced wrap register stopped by the multiplexer check as expected"
	touch $@

sim-short: $(foreach run,$(SHORT_RUNS),$(TB)/short/$(run).passed)

# full-size tx resets at eight placements in a payload frame, where the stop meets the cut frame's
# outer alignment words, the STAT and JC copies of its overhead, a container alignment word, the
# JC copies of every slot in a container frame, no alignment word or copy, and the next frame's
# outer alignment words; reset-tx-largest meets the outer alignment words where the two dropped
# frames carry words of three container frames, and reset-tx-clipped clips the outer alignment
# words within the far end's allowance and takes the overhead copies. A failed run fails sim-full
# without keeping the long run from running.
#
# Each run ends 37 us after its recovery point (the tx reset plus about 112.7 us). The far end
# releases a container frame with the outer frame that holds the next container alignment word,
# so releases come one or two outer frames (16.2 or 32.4 us) apart, and a window of 37 us holds
# at least one release and asks for fewer bits (75 a microsecond) than one container frame of a
# tributary carries (3,136).
FULL_RESET_TX_RUNS := reset-tx-early reset-tx-overhead reset-tx reset-tx-jc reset-tx-middle reset-tx-late \
  reset-tx-largest reset-tx-clipped
FULL_RESET_TX_ARGS := +seed=3 +domain_reset=tx +recovery_us=100 +stats=0
FULL_ARGS_reset-tx-early := $(FULL_RESET_TX_ARGS) +domain_reset_at_us=170 +reset_phase_us=0.1 +stop_meets=outer +run_us=329
FULL_ARGS_reset-tx-overhead := $(FULL_RESET_TX_ARGS) +domain_reset_at_us=170 +reset_phase_us=0.2 +stop_meets=overhead \
  +run_us=329
FULL_ARGS_reset-tx := $(FULL_RESET_TX_ARGS) +domain_reset_at_us=170 +reset_phase_us=2.0 +stop_meets=container +run_us=331
FULL_ARGS_reset-tx-jc := $(FULL_RESET_TX_ARGS) +domain_reset_at_us=170 +reset_phase_us=3.2 +stop_meets=jc +run_us=332
FULL_ARGS_reset-tx-middle := $(FULL_RESET_TX_ARGS) +domain_reset_at_us=170 +reset_phase_us=6.0 +stop_meets=none +run_us=335
FULL_ARGS_reset-tx-late := $(FULL_RESET_TX_ARGS) +domain_reset_at_us=170 +reset_phase_us=15.5 +stop_meets=outer +run_us=344
FULL_ARGS_reset-tx-largest := $(FULL_RESET_TX_ARGS) +domain_reset_at_us=202 +reset_phase_us=0.1 +stop_meets=outer \
  +run_us=361
FULL_ARGS_reset-tx-clipped := $(FULL_RESET_TX_ARGS) +domain_reset_at_us=186 +reset_phase_us=0.2 +stop_meets=overhead \
  +stop_clips=outer +run_us=345

full_reset_tx = $(foreach run,$(FULL_RESET_TX_RUNS),$(TB_RUN) $(TB)/full/$(run).log $< $(FULL_ARGS_$(run)) || status=1;)

sim-full-reset-tx: $(TB)/full/Vtb_top
	status=0; $(full_reset_tx) exit $$status

sim-full: $(TB)/full/Vtb_top
	status=0; $(full_reset_tx) \
	$(TB_RUN) $(TB)/full/full.log $< +seed=3 +run_us=10500 +stats=1 || status=1; \
	exit $$status

# campaigns outside ci: upsets against a reference run, justification flips, reference outages
CAMPAIGN := $(TB)/campaign
CAMPAIGN_RUNS := upsets jc-framer jc-lane0 jc-lane3 outage-1.5 outage-10 outage-20-late outage-50 outage-300 \
  ram-single ram-double
# one upset every 0.5 us from 200 us, so the run grows with the number of copies (3,924 at 200b640)
UPSET_RUN_US := 2600
CAMPAIGN_ARGS_upsets := +seed=4 +run_us=$(UPSET_RUN_US) +upsets=-1 +digest_in=$(CAMPAIGN)/reference.digest
CAMPAIGN_ARGS_jc-framer := +seed=5 +jc_flip=framer +jc_flip_count=8
CAMPAIGN_ARGS_jc-lane0 := +seed=6 +jc_flip=lane +jc_flip_lane=0 +jc_flip_count=8
CAMPAIGN_ARGS_jc-lane3 := +seed=7 +jc_flip=lane +jc_flip_lane=3 +jc_flip_count=8
CAMPAIGN_ARGS_outage-1.5 := +seed=8 +outage_at_us=200 +outage_us=1.5 +run_us=500
CAMPAIGN_ARGS_outage-10 := +seed=9 +outage_at_us=200 +outage_us=10 +run_us=500
CAMPAIGN_ARGS_outage-20-late := +seed=10 +outage_at_us=200 +outage_us=20 +outage_frame_word=100 +run_us=500
CAMPAIGN_ARGS_outage-50 := +seed=11 +outage_at_us=200 +outage_us=50 +run_us=600
CAMPAIGN_ARGS_outage-300 := +seed=14 +outage_at_us=200 +outage_us=300 +run_us=1000
CAMPAIGN_ARGS_ram-single := +seed=16 +ram_error_bits=1 +run_us=2500
CAMPAIGN_ARGS_ram-double := +seed=17 +ram_error_bits=2 +run_us=2500

# outages near the hitless limit need the stores at their setpoint, which takes about
# 5 ms after start-up in full frames and longer than any short run
CAMPAIGN_FULL_RUNS := outage-100 outage-100-stray outage-250
CAMPAIGN_ARGS_outage-100 := +seed=12 +outage_at_us=6000 +outage_us=100 +run_us=6600
CAMPAIGN_ARGS_outage-100-stray := +seed=13 +outage_at_us=6000 +outage_us=100 +outage_stray=1 +run_us=6600
CAMPAIGN_ARGS_outage-250 := +seed=15 +outage_at_us=6000 +outage_us=250 +run_us=6800

$(CAMPAIGN)/reference.digest: $(TB)/short/Vtb_top
	$(TB_RUN) $(CAMPAIGN)/reference.log $< +seed=4 +run_us=$(UPSET_RUN_US) +digest_out=$@.part
	mv $@.part $@

$(CAMPAIGN)/upsets.passed: $(CAMPAIGN)/reference.digest

$(CAMPAIGN)/%.passed: $(TB)/short/Vtb_top
	$(TB_RUN) $(CAMPAIGN)/$*.log $< $(CAMPAIGN_ARGS_$*)
	touch $@

$(CAMPAIGN)/full-%.passed: $(TB)/full/Vtb_top
	$(TB_RUN) $(CAMPAIGN)/full-$*.log $< $(CAMPAIGN_ARGS_$*)
	touch $@

sim-campaign: $(foreach run,$(CAMPAIGN_RUNS),$(CAMPAIGN)/$(run).passed) \
  $(foreach run,$(CAMPAIGN_FULL_RUNS),$(CAMPAIGN)/full-$(run).passed)

# unit tests

$(TB)/unit/%/Vtest: tb/unit/%.sv $(UNIT_SOURCES) rtl/rtl.f sim/ecp5/models.f mk/tb.mk
	mkdir -p $(TB)/unit
	$(VERILATOR) $(TB_VFLAGS) --top-module $* -Mdir $(TB)/unit/$* -o Vtest $(UNIT_SOURCES) $<

# planted faults in the register bus test, each with the check that must catch it (dots
# stand for spaces), and +plant=expect, which makes every expected value wrong
REGBUS_PLANTS := miso:ID.reset.value ack:core.read..answer.after.1.core.cycles \
  soft:SOFT_RESET.bit.1:.one.request cfg:write.of.0010.reaches.core edges:write.of.56.edges.discarded

# the register map test with every expected value wrong, where every check must fail
$(TB)/unit/regmap_tb-expect.passed: $(TB)/unit/regmap_tb/Vtest
	! $< +plant=expect > $(TB)/unit/regmap_tb-expect.log 2>&1
	grep -q '^0 passed, [1-9][0-9]* failed$$' $(TB)/unit/regmap_tb-expect.log
	@echo "$(TB)/unit/regmap_tb-expect.log: every check failed on its wrong expected value"
	touch $@

unit-test: $(TB)/unit/regmap_tb-expect.passed

# every test runs, and a missing binary counts as a failure
unit-test:
	@mkdir -p $(TB); failed=0; \
	for test in $(UNIT_TESTS); do \
	  if $(MAKE) --no-print-directory $(TB)/unit/$$test/Vtest > $(TB)/unit-$$test-build.log 2>&1; then \
	    $(TB_RUN) $(TB)/unit/$$test.log $(TB)/unit/$$test/Vtest || failed=$$((failed + 1)); \
	  else \
	    echo "$$test: build failed, see $(TB)/unit-$$test-build.log"; tail -n 5 $(TB)/unit-$$test-build.log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	for plant in $(REGBUS_PLANTS); do \
	  $(TB_RUN) --expect-fail "$${plant#*:}" $(TB)/unit/regbus_tb-$${plant%%:*}.log $(TB)/unit/regbus_tb/Vtest \
	    +plant=$${plant%%:*} || failed=$$((failed + 1)); \
	done; \
	log=$(TB)/unit/regbus_tb-expect.log; \
	if ! $(TB)/unit/regbus_tb/Vtest +plant=expect > $$log 2>&1 && grep -q '^0 passed, [1-9][0-9]* failed$$' $$log; then \
	  echo "$$log: every check failed on its wrong expected value"; \
	else \
	  echo "$$log: a check passed with a wrong expected value"; grep '^pass' $$log; failed=$$((failed + 1)); \
	fi; \
	[ $$failed -eq 0 ]
