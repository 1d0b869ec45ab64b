# CI checks behind `make test`, in two lanes that run side by side. A failed part stops no other,
# and the last line counts the parts that passed and failed.

TEST_DIR := $(BUILD)/signoff_ci
TEST_PYTHON ?= python3

# Threads: the flow's OpenROAD stages take 6 in their parallel steps (global placement for about
# a minute) and the function lane 2, and the early runs come after the flow.
TEST_FUNCTION_JOBS ?= 2
TEST_EARLY_JOBS ?= 4

# The top's mutants take the longest (about 8 minutes on 2 threads), so the channel's function
# sign-off and the SLOTS runs follow the flow in the first lane.
FLOW_LANE := top-synth partition-place flow-checks early-channel targets early-sb function-channel bench-slots
FUNCTION_LANE := function-sb reference-model xcheck handoff-check-bad flat-stitch-bad
TEST_PARTS := $(FLOW_LANE) $(FUNCTION_LANE)

# The top is synthesized into the CI folder with the rule of `make synth LEVEL=top`, so the
# check never rewrites a netlist that the top flow is reading.
TEST_TOP_SYNTH := $(TEST_DIR)/top
$(eval $(call synth_rules,$(TEST_TOP_SYNTH),crayfish_sb,$(TOP_FILES),crayfish_channel d2d_phy,rtl/crayfish_pkg.sv))

# part commands
test_top-synth = $(MAKE) --no-print-directory $(TEST_TOP_SYNTH)/synth.v

# Stage by stage, because a stage's stamp hashes the previous stage's database, which a clean
# build does not have yet when make reaches the stamp.
test_partition-place = $(foreach stage,synth.v synth.odb floorplan.odb pdn.odb scan.odb place.odb,\
  $(MAKE) --no-print-directory $(PARTITION)/$(stage) &&) true

# The place stage stops on check_setup findings and the pdn stage on check_power_grid, and
# every stage on a constraint that matched nothing. Here their reports must also exist.
# check_placement passes overlapping SRAMs and the grid check misses cells off the supply nets,
# so scripts/check_targets.py judges the macros and supply pins of the placed partition.
test_flow-checks = \
  test -f $(PARTITION)/place_check_setup.rpt && echo "check_setup report present" && \
  test ! -s $(PARTITION)/place_check_setup.rpt && echo "check_setup: no unconstrained endpoint or unclocked register" && \
  grep -q "All shapes on net VDD are connected" $(PARTITION)/pdn.log && \
  grep -q "All shapes on net VSS are connected" $(PARTITION)/pdn.log && echo "check_power_grid: VDD and VSS connected" && \
  ! grep -h -E "STA-0(36[0-9]|471)" $(PARTITION)/synth.log $(PARTITION)/floorplan.log $(PARTITION)/pdn.log \
      $(PARTITION)/scan.log $(PARTITION)/place.log && echo "no constraint matched nothing"

test_early-channel = signoff run signoff/crayfish_channel.toml -j $(TEST_EARLY_JOBS) \
  --early $(PARTITION)/place.odb --out $(TEST_DIR)/channel_early

test_targets = $(OPENROAD_PYTHON) scripts/check_targets.py $(PARTITION)/place.odb \
  $(firstword $(wildcard $(BUILD)/top/place.odb $(BUILD)/top/floorplan.odb))

test_early-sb = signoff run signoff/crayfish_sb.toml -j $(TEST_EARLY_JOBS) \
  --early $(TEST_TOP_SYNTH)/synth.v --out $(TEST_DIR)/sb_early

test_function-channel = signoff run signoff/crayfish_channel.toml -j $(TEST_FUNCTION_JOBS) \
  --only lock,design,bench,coverage,mutants --out $(TEST_DIR)/channel_function

test_function-sb = signoff run signoff/crayfish_sb.toml -j $(TEST_FUNCTION_JOBS) \
  --only lock,design,bench,coverage,mutants --out $(TEST_DIR)/sb_function

test_reference-model = $(TEST_PYTHON) -m pytest -q -p no:cacheprovider tests/test_reference_model.py && \
  $(MAKE) --no-print-directory reference-check && \
  $(MAKE) --no-print-directory views-check

test_xcheck = scripts/xcheck.sh

test_handoff-check-bad = $(MAKE) --no-print-directory handoff-check-bad

test_flat-stitch-bad = $(MAKE) --no-print-directory flat-stitch-bad

test_bench-slots = BENCH_SLOTS_THREADS=$(TEST_FUNCTION_JOBS) scripts/bench_slots.sh

# A part's result line is "pass NAME SECONDS s" or "fail NAME SECONDS s".
$(TEST_DIR)/%.result: FORCE
	@mkdir -p $(@D)
	@echo "start $*"
	@start=$$(date +%s); \
	if ( set -o pipefail; $(test_$*) ) >$(TEST_DIR)/$*.log 2>&1; then result=pass; \
	else result=fail; { grep -E "^FAIL|FAIL |ERROR|Error" $(TEST_DIR)/$*.log || tail -n 15 $(TEST_DIR)/$*.log; } \
	  | head -n 15 | sed 's/^/  $*: /'; fi; \
	echo "$$result $* $$(( $$(date +%s) - start )) s" | tee $@

# order inside each lane
$(TEST_DIR)/partition-place.result: | $(TEST_DIR)/top-synth.result
$(TEST_DIR)/flow-checks.result: | $(TEST_DIR)/partition-place.result
$(TEST_DIR)/early-channel.result: | $(TEST_DIR)/flow-checks.result
$(TEST_DIR)/targets.result: | $(TEST_DIR)/early-channel.result
$(TEST_DIR)/early-sb.result: | $(TEST_DIR)/targets.result
$(TEST_DIR)/function-channel.result: | $(TEST_DIR)/early-sb.result
$(TEST_DIR)/reference-model.result: | $(TEST_DIR)/function-sb.result
$(TEST_DIR)/xcheck.result: | $(TEST_DIR)/reference-model.result
$(TEST_DIR)/handoff-check-bad.result: | $(TEST_DIR)/xcheck.result
$(TEST_DIR)/flat-stitch-bad.result: | $(TEST_DIR)/handoff-check-bad.result
$(TEST_DIR)/bench-slots.result: | $(TEST_DIR)/function-channel.result

test:
	@rm -f $(TEST_DIR)/*.result
	@$(MAKE) --no-print-directory -j 2 $(TEST_PARTS:%=$(TEST_DIR)/%.result)
	@cat $(TEST_PARTS:%=$(TEST_DIR)/%.result) >$(TEST_DIR)/summary.txt 2>/dev/null || true
	@passed=$$(grep -c '^pass ' $(TEST_DIR)/summary.txt); \
	failed=$$(( $(words $(TEST_PARTS)) - passed )); \
	echo "parts:"; sed 's/^/  /' $(TEST_DIR)/summary.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: test

# check_targets.py must fail on a placed partition with one SRAM unmirrored and clk moved south
test-targets-bad: $(PARTITION)/place.odb
	@mkdir -p $(TEST_DIR)
	$(OPENROAD_PYTHON) tests/cases/bad_floorplan.py $< $(TEST_DIR)/bad_floorplan.odb >$(TEST_DIR)/bad_floorplan.log 2>&1
	! $(OPENROAD_PYTHON) scripts/check_targets.py $(TEST_DIR)/bad_floorplan.odb >$(TEST_DIR)/targets_bad.log 2>&1
	grep "^FAIL" $(TEST_DIR)/targets_bad.log
	grep -q "^FAIL staging orientation: u_staging/u_bank0/u_macro is R0" $(TEST_DIR)/targets_bad.log
	grep -q "^FAIL partition pin sides: .*clk on the south edge" $(TEST_DIR)/targets_bad.log

.PHONY: test-targets-bad
