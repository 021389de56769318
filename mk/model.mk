MODEL_TEST := $(BUILD)/model-test
MODEL_TEST_SEED ?= 1
MODEL_TEST_VFLAGS := --binary --timing --timescale 1ns/1fs -j $(VJOBS)
MODEL_TEST_SOURCES := $(MODEL_FILES) tests/model/frame_gen.sv tests/model/tb_model.sv
MODEL_TEST_INPUTS := $(MODEL_TEST_SOURCES) model/model.f mk/model.mk

# the self-tests plant a fault that their own check must catch
MODEL_SHORT_TESTS := clean random_cm jc_single jc_double_outer jc_double_slot stat_double \
  skew_edge skew_beyond aw_loss aw_short parity los \
  selftest_data selftest_errors selftest_count selftest_fault selftest_skip selftest_stat_double \
  selftest_aw_short selftest_jc_double_outer selftest_jc_double_slot selftest_skew_beyond \
  selftest_aw_loss selftest_parity selftest_los aw_loss_early idle_runs selftest_idle_runs
MODEL_FULL_TESTS := clean jc_single jc_double_outer jc_double_slot stat_double parity selftest_data selftest_skip \
  aw_loss_early idle_runs

# the overhead copy and reserved-bit tests run last on seeds of their own, so the seeds of the
# tests above stay as they were
MODEL_OVERHEAD_TESTS := reserved selftest_reserved selftest_copy

# lane loss depends on how the lost lane's skew falls against the others, so it runs on a fixed set of seeds
MODEL_SWEEP_SEEDS := 40
MODEL_SWEEP_TESTS := $(foreach seed,$(shell seq $(MODEL_SWEEP_SEEDS)),aw_loss)

.PHONY: model-test

# a failed build leaves no binary, so its tests count as failed
$(MODEL_TEST)/short/Vtb_model: $(MODEL_TEST_INPUTS)
	rm -f $@
	mkdir -p $(@D)
	$(VERILATOR) $(MODEL_TEST_VFLAGS) --top-module tb_model -Mdir $(MODEL_TEST)/short -o Vtb_model \
	  $(MODEL_TEST_SOURCES)

$(MODEL_TEST)/full/Vtb_model: $(MODEL_TEST_INPUTS)
	rm -f $@
	mkdir -p $(@D)
	$(VERILATOR) $(MODEL_TEST_VFLAGS) -GOUTER_WORDS=1520 -GCONT_WORDS=400 --top-module tb_model \
	  -Mdir $(MODEL_TEST)/full -o Vtb_model $(MODEL_TEST_SOURCES)

model-test:
	-$(MAKE) --no-print-directory $(MODEL_TEST)/short/Vtb_model
	-$(MAKE) --no-print-directory $(MODEL_TEST)/full/Vtb_model
	sh tests/model/run_tests.sh $(MODEL_TEST)/logs $(MODEL_TEST_SEED) \
	  --config short $(MODEL_TEST)/short/Vtb_model $(MODEL_SHORT_TESTS) \
	  --config full $(MODEL_TEST)/full/Vtb_model $(MODEL_FULL_TESTS) \
	  --config sweep $(MODEL_TEST)/short/Vtb_model --seed 1 $(MODEL_SWEEP_TESTS) \
	  --config short $(MODEL_TEST)/short/Vtb_model --seed 101 $(MODEL_OVERHEAD_TESTS) \
	  --config full $(MODEL_TEST)/full/Vtb_model --seed 201 $(MODEL_OVERHEAD_TESTS)
