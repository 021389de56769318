COVERAGE := $(BUILD)/coverage
COVERAGE_THRESHOLD ?= 90

.PHONY: coverage

coverage: $(COVERAGE)/passed

# this fragment is read before mk/tb.mk, so the testbench lists enter through the stamp
# recipe, which make expands only when it runs
COVERAGE_VFLAGS = $(TB_VFLAGS) --coverage-line -GSHORT=1 --top-module tb_top

$(COVERAGE)/inputs: FORCE
	@$(STAMP) $@ $(TB_INPUTS) mk/coverage.mk "=$(COVERAGE_VFLAGS) $(TB_SOURCES)" "=$$($(VERILATOR) --version)"

$(COVERAGE)/obj/Vtb_top: $(COVERAGE)/inputs
	rm -f $@
	$(VERILATOR) $(COVERAGE_VFLAGS) -Mdir $(COVERAGE)/obj -o Vtb_top $(TB_SOURCES) > $(COVERAGE)/build.log 2>&1 \
	  || { tail -n 20 $(COVERAGE)/build.log; exit 1; }

# short runs, each of which must pass, and the campaigns that reach other code
COVERAGE_RUNS := nominal jc-framer jc-lane0 outage-10 outage-50 outage-300 upsets ram-single ram-double
COVERAGE_ARGS_nominal = +seed=1

# the upset run checks its own flags and alarm, and is compared with no reference here
COVERAGE_ARGS_upsets = $(filter-out +digest_in=%,$(CAMPAIGN_ARGS_upsets))

coverage_args = $(or $(COVERAGE_ARGS_$(1)),$(CAMPAIGN_ARGS_$(1)))

$(COVERAGE)/runs/%.dat: $(COVERAGE)/obj/Vtb_top
	@mkdir -p $(@D)
	@test -n "$(call coverage_args,$*)" || { echo "coverage: no arguments for run $*"; exit 1; }
	rm -f $@.part
	$(TB_RUN) $(COVERAGE)/runs/$*.log $< $(call coverage_args,$*) +verilator+coverage+file+$@.part
	mv $@.part $@

COVERAGE_DATA := $(foreach run,$(COVERAGE_RUNS),$(COVERAGE)/runs/$(run).dat)

# Unit benches reach register-file paths that the top level never drives. Their checks are
# judged by unit-test, so a run here must only end normally with its summary line.
COVERAGE_UNITS := regmap_tb
COVERAGE_UNIT_VFLAGS = $(TB_VFLAGS) --coverage-line

$(COVERAGE)/unit/inputs: FORCE
	@$(STAMP) $@ $(UNIT_SOURCES) $(COVERAGE_UNITS:%=tb/unit/%.sv) mk/coverage.mk \
	  "=$(COVERAGE_UNIT_VFLAGS) $(UNIT_SOURCES)" "=$$($(VERILATOR) --version)"

$(COVERAGE_UNITS:%=$(COVERAGE)/unit/%/Vtest): $(COVERAGE)/unit/%/Vtest: $(COVERAGE)/unit/inputs
	rm -f $@
	$(VERILATOR) $(COVERAGE_UNIT_VFLAGS) --top-module $* -Mdir $(@D) -o Vtest $(UNIT_SOURCES) tb/unit/$*.sv \
	  > $(COVERAGE)/unit/$*-build.log 2>&1 || { tail -n 20 $(COVERAGE)/unit/$*-build.log; exit 1; }

$(COVERAGE_UNITS:%=$(COVERAGE)/unit/%.dat): $(COVERAGE)/unit/%.dat: $(COVERAGE)/unit/%/Vtest
	rm -f $@.part
	$< +coverage +verilator+coverage+file+$@.part > $(COVERAGE)/unit/$*.log 2>&1 \
	  || { tail -n 20 $(COVERAGE)/unit/$*.log; exit 1; }
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(COVERAGE)/unit/$*.log
	mv $@.part $@

COVERAGE_DATA += $(COVERAGE_UNITS:%=$(COVERAGE)/unit/%.dat)
VERILATOR_COVERAGE ?= verilator_coverage

$(COVERAGE)/merged.dat: $(COVERAGE_DATA)
	$(VERILATOR_COVERAGE) --write $@.part $^
	mv $@.part $@

$(COVERAGE)/merged.info: $(COVERAGE)/merged.dat
	$(VERILATOR_COVERAGE) --write-info $@.part $<
	mv $@.part $@

# bad inputs for the summary: a tracefile cut inside a record, one with every count at
# zero as from a design that never left reset, and one without the design's files
COVERAGE_BAD := $(COVERAGE)/negative

$(COVERAGE_BAD)/truncated.info: $(COVERAGE)/merged.info
	@mkdir -p $(@D)
	line=$$(grep -n '^DA:' $< | sed -n '100p' | cut -d: -f1); test -n "$$line"; \
	  { head -n $$((line - 1)) $<; sed -n "$${line}p" $< | cut -c 1-5 | tr -d '\n'; } > $@

$(COVERAGE_BAD)/zero.info: $(COVERAGE)/merged.info
	@mkdir -p $(@D)
	sed -E 's/^DA:([0-9]+),[0-9]+/DA:\1,0/' $< > $@

$(COVERAGE_BAD)/no-design.info: $(COVERAGE)/merged.info
	@mkdir -p $(@D)
	awk '/^SF:rtl\//{skip = 1} !skip{print} /^end_of_record/{skip = 0}' $< > $@

COVERAGE_SUMMARY = $(PYTHON) scripts/coverage_summary.py --root rtl --list $(RTL_LIST) --threshold $(COVERAGE_THRESHOLD)

$(COVERAGE)/summary.inputs: FORCE
	@$(STAMP) $@ scripts/coverage_summary.py $(RTL_LIST) $(RTL_FILES) "=$(COVERAGE_SUMMARY)"

$(COVERAGE)/passed: $(COVERAGE)/merged.info $(COVERAGE_BAD)/truncated.info $(COVERAGE_BAD)/zero.info \
  $(COVERAGE_BAD)/no-design.info $(COVERAGE)/summary.inputs
	$(COVERAGE_SUMMARY) $(COVERAGE)/merged.info --output $(COVERAGE)/summary.txt
	! $(COVERAGE_SUMMARY) $(COVERAGE_BAD)/truncated.info > $(COVERAGE_BAD)/truncated.txt 2>&1
	grep -q "cannot parse" $(COVERAGE_BAD)/truncated.txt
	! $(COVERAGE_SUMMARY) $(COVERAGE_BAD)/zero.info > $(COVERAGE_BAD)/zero.txt 2>&1
	grep -q "below the threshold" $(COVERAGE_BAD)/zero.txt
	! $(COVERAGE_SUMMARY) $(COVERAGE_BAD)/no-design.info > $(COVERAGE_BAD)/no-design.txt 2>&1
	grep -q "no file under rtl/" $(COVERAGE_BAD)/no-design.txt
	@echo "coverage: truncated, zeroed and design-free tracefiles rejected as expected"
	touch $@
