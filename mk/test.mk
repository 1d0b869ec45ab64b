# CI checks behind `make test`, in two lanes that run side by side. A failed part stops no other,
# and the last line counts the parts that passed and failed.

TEST_DIR := $(BUILD)/signoff_ci
TEST_PYTHON ?= python3

# Threads: the flow's OpenROAD stages, the top's floorplan among them, take 6 in their parallel
# steps (global placement for about a minute) and the function lane 2, and the early runs come
# after the flow.
TEST_FUNCTION_JOBS ?= 2
TEST_EARLY_JOBS ?= 4

# The top's mutants take the longest (about 8 minutes on 2 threads), so the channel's function
# sign-off and the SLOTS runs follow the flow in the first lane.
FLOW_LANE := top-synth partition-place flow-checks early-channel top-floorplan targets early-sb function-channel \
  bench-slots
FUNCTION_LANE := function-sb reference-model xcheck handoff-check-bad flat-stitch-bad targets-bad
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

# The stitched database, since the SDC's exceptions on the scan ports need the chains.
test_early-channel = $(MAKE) --no-print-directory $(PARTITION)/stitch.odb && \
  signoff run signoff/crayfish_channel.toml -j $(TEST_EARLY_JOBS) --early $(PARTITION)/stitch.odb \
  --out $(TEST_DIR)/channel_early

test_top-floorplan = $(MAKE) --no-print-directory test-top-floorplan

test_targets = $(MAKE) --no-print-directory $(PARTITION)/stitch.odb && \
  $(OPENROAD_PYTHON) scripts/check_targets.py $(TEST_TARGETS_INPUTS)

test_targets-bad = $(MAKE) --no-print-directory test-targets-bad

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
$(TEST_DIR)/top-floorplan.result: | $(TEST_DIR)/early-channel.result
$(TEST_DIR)/targets.result: | $(TEST_DIR)/top-floorplan.result
$(TEST_DIR)/early-sb.result: | $(TEST_DIR)/targets.result
$(TEST_DIR)/function-channel.result: | $(TEST_DIR)/early-sb.result
$(TEST_DIR)/reference-model.result: | $(TEST_DIR)/function-sb.result
$(TEST_DIR)/xcheck.result: | $(TEST_DIR)/reference-model.result
$(TEST_DIR)/handoff-check-bad.result: | $(TEST_DIR)/xcheck.result
$(TEST_DIR)/flat-stitch-bad.result: | $(TEST_DIR)/handoff-check-bad.result
$(TEST_DIR)/targets-bad.result: | $(TEST_DIR)/flat-stitch-bad.result $(TEST_DIR)/targets.result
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

# Floorplan and scan targets
# check_targets.py reads the placed partition, its stitch stage and the top's floorplan. CI has
# no routed partition, so the top's floorplan stage runs in the CI folder on views written from
# the placed one. The outline and pins are frozen, so the top's floorplan is the flow's own.
TEST_PARTITION_VIEWS := $(TEST_DIR)/partition_views
TEST_TOP_FLOORPLAN := $(TEST_TOP_SYNTH)/floorplan.odb
TEST_TARGETS_INPUTS := $(PARTITION)/place.odb $(PARTITION)/stitch.odb $(TEST_TOP_FLOORPLAN)

$(TEST_PARTITION_VIEWS)/crayfish_channel_ss.lib: $(PARTITION)/place.odb flow/partition/abstract_placed.tcl $(PARTITION_SDC)
	@mkdir -p $(@D)
	STAGE_INPUT=$< VIEW_DIR=$(@D) $(OPENROAD) flow/partition/abstract_placed.tcl >$(@D)/views.log 2>&1 \
	  || { tail -20 $(@D)/views.log; exit 1; }

$(TEST_PARTITION_VIEWS)/crayfish_channel_whole.lef: $(TEST_PARTITION_VIEWS)/crayfish_channel_ss.lib

$(TEST_PARTITION_VIEWS)/crayfish_channel.lef: $(TEST_PARTITION_VIEWS)/crayfish_channel_whole.lef scripts/split_supply_pins.py
	python3 scripts/split_supply_pins.py $< $@

# The top's floorplan rule with the CI folder and views, which only a new make can take
test-top-floorplan: $(TEST_PARTITION_VIEWS)/crayfish_channel.lef
	$(MAKE) --no-print-directory TOP_DIR=$(TEST_TOP_SYNTH) TOP_THREADS=$(FLOW_THREADS) \
	  PARTITION_LEF=$(TEST_PARTITION_VIEWS)/crayfish_channel.lef \
	  PARTITION_LIB_SS=$(TEST_PARTITION_VIEWS)/crayfish_channel_ss.lib $(TEST_TOP_FLOORPLAN)

# Cases that check_targets.py must fail, each on the FAIL lines of its fault and no others
TARGETS_BAD := $(TEST_DIR)/targets_bad
check_targets = $(OPENROAD_PYTHON) scripts/check_targets.py
# $(call targets_refused,case,FAIL lines allowed as one extended pattern)
targets_refused = grep "^FAIL" $(TARGETS_BAD)/$(1).log && \
  ! grep "^FAIL" $(TARGETS_BAD)/$(1).log | grep -v -E "^FAIL ($(2))"

test-targets-bad: targets-bad-no-top targets-bad-unstitched targets-bad-floorplan targets-bad-chains \
  targets-bad-top-floorplan targets-bad-layers

# one after the other, since both makes look at the partition's stamps
targets-bad-inputs:
	$(MAKE) --no-print-directory $(PARTITION)/stitch.odb
	$(MAKE) --no-print-directory test-top-floorplan
	@mkdir -p $(TARGETS_BAD)

# no top database
targets-bad-no-top: targets-bad-inputs
	! $(check_targets) $(PARTITION)/place.odb $(PARTITION)/stitch.odb >$(TARGETS_BAD)/no_top.log 2>&1
	$(call targets_refused,no_top,top database)
	grep -q "^FAIL top database: not given" $(TARGETS_BAD)/no_top.log
	grep -q "^pass top routing layers" $(TARGETS_BAD)/no_top.log

# placed partition in place of the stitched one
targets-bad-unstitched: targets-bad-inputs
	! $(check_targets) $(PARTITION)/place.odb $(PARTITION)/place.odb $(TEST_TOP_FLOORPLAN) >$(TARGETS_BAD)/unstitched.log 2>&1
	$(call targets_refused,unstitched,scan chains)
	grep -q "^FAIL scan chains: database not stitched" $(TARGETS_BAD)/unstitched.log

# one staging SRAM unmirrored and clk moved south
targets-bad-floorplan: targets-bad-inputs
	$(OPENROAD_PYTHON) tests/cases/bad_floorplan.py $(PARTITION)/place.odb $(TARGETS_BAD)/floorplan.odb >$(TARGETS_BAD)/floorplan_case.log 2>&1
	! $(check_targets) $(TARGETS_BAD)/floorplan.odb $(PARTITION)/stitch.odb $(TEST_TOP_FLOORPLAN) >$(TARGETS_BAD)/floorplan.log 2>&1
	$(call targets_refused,floorplan,staging orientation|staging pins face east|partition pin sides)
	grep -q "^FAIL staging orientation: u_staging/u_bank0/u_macro is R0" $(TARGETS_BAD)/floorplan.log
	grep -q "^FAIL partition pin sides: .*clk on the south edge" $(TARGETS_BAD)/floorplan.log

# chains joined, shortened and crossed by the reset path
targets-bad-chains: targets-bad-inputs
	$(OPENROAD_PYTHON) tests/cases/bad_chains.py $(PARTITION)/stitch.odb $(TARGETS_BAD)/chains.odb >$(TARGETS_BAD)/chains_case.log 2>&1
	! $(check_targets) $(PARTITION)/place.odb $(TARGETS_BAD)/chains.odb $(TEST_TOP_FLOORPLAN) >$(TARGETS_BAD)/chains.log 2>&1
	$(call targets_refused,chains,plain flops on the reset path|scan chain|reset path off the chains)
	grep -q "^FAIL plain flops on the reset path: 0 of 1 plain flops take rst_n" $(TARGETS_BAD)/chains.log
	grep -q "^FAIL scan chains: 3 chains from scan_in to scan_out, 4 expected" $(TARGETS_BAD)/chains.log
	grep -q "^FAIL scan chain coverage" $(TARGETS_BAD)/chains.log
	grep -q "^FAIL scan chain lengths: " $(TARGETS_BAD)/chains.log
	grep -q "^FAIL reset path off the chains: 1 of 1" $(TARGETS_BAD)/chains.log

# PHY turned and moved, a cell in its keep-out, partitions off their row, a scan port north
targets-bad-top-floorplan: targets-bad-inputs
	$(OPENROAD_PYTHON) tests/cases/bad_top_floorplan.py $(TEST_TOP_FLOORPLAN) $(TARGETS_BAD) >$(TARGETS_BAD)/top_case.log 2>&1
	! $(check_targets) $(PARTITION)/place.odb $(PARTITION)/stitch.odb $(TARGETS_BAD)/turned.odb >$(TARGETS_BAD)/turned.log 2>&1
	$(call targets_refused,turned,PHY orientation|PHY keep-out clear|channel between partitions|top scan pins)
	grep -q "^FAIL PHY orientation: MY, R0 expected" $(TARGETS_BAD)/turned.log
	grep -q "^FAIL PHY keep-out clear: 1 instances .*keep_out_buffer" $(TARGETS_BAD)/turned.log
	grep -q "^FAIL channel between partitions: u_channel_6 to u_channel_7 " $(TARGETS_BAD)/turned.log
	grep -q "^FAIL top scan pins .*scan_in\[0\] on the north edge" $(TARGETS_BAD)/turned.log
	! $(check_targets) $(PARTITION)/place.odb $(PARTITION)/stitch.odb $(TARGETS_BAD)/moved.odb >$(TARGETS_BAD)/moved.log 2>&1
	$(call targets_refused,moved,PHY at the south edge centre|PHY keep-out|partitions)
	grep -q "^FAIL PHY at the south edge centre" $(TARGETS_BAD)/moved.log
	grep -q "^FAIL PHY keep-out: " $(TARGETS_BAD)/moved.log
	grep -q "^FAIL PHY keep-out clear: .*TAPCELL" $(TARGETS_BAD)/moved.log
	grep -q "^FAIL partitions in a row: 2 distinct north edges" $(TARGETS_BAD)/moved.log
	grep -q "^FAIL partitions along the north edge: " $(TARGETS_BAD)/moved.log

# top scripts that route above M7 or without layers
targets-bad-layers: targets-bad-inputs
	tests/cases/bad_route_layers.sh $(TARGETS_BAD)
	! $(check_targets) $(TEST_TARGETS_INPUTS) --flow $(TARGETS_BAD)/flow >$(TARGETS_BAD)/layers.log 2>&1
	$(call targets_refused,layers,top routing layers)
	grep -q "^FAIL top routing layers: route.tcl: signal M2-M8, at most M7" $(TARGETS_BAD)/layers.log
	grep -q "^FAIL top routing layers: eco_vt.tcl: clock M4-M8, at most M7" $(TARGETS_BAD)/layers.log
	grep -q "^FAIL top routing layers: eco_flat.tcl routes with no set_routing_layers" $(TARGETS_BAD)/layers.log

.PHONY: test-top-floorplan test-targets-bad targets-bad-inputs targets-bad-no-top targets-bad-unstitched \
  targets-bad-floorplan targets-bad-chains targets-bad-top-floorplan targets-bad-layers
