# Full sign-off: both levels rebuilt to GDS, `signoff run` at each level, then the project's own checks
#   make signoff                 everything, summary in build/signoff_summary.txt (hours)
#   make flat-timing             flat timing of both levels, func, shift and shift with open clock gates, at SS and FF
#   make clock-insertion         insertion delay and skew from the func SS flat run
#   make slvt-share              SLVT share per level and over the block
#   make partition-channels      channels between partitions in the top database
#   make own-checks-placed       the same scripts on the placed databases, estimated parasitics
#   make own-checks-bad          each script on its bad case, which must fail

OWN := $(BUILD)/own
OWN_THREADS ?= 2
SIGNOFF_JOBS ?= 2
CHANNEL_FULL := $(BUILD)/signoff/channel_full
SB_FULL := $(BUILD)/signoff/sb_full

# Sign-off writes each level's final netlist and its SPEF from the same database, so the flat
# run reads both from the sign-off folders, where their names agree.
FLAT_TOP_NETLIST ?= $(SB_FULL)/layout/final.v
FLAT_PARTITION_NETLIST ?= $(CHANNEL_FULL)/layout/final.v
FLAT_TOP_SPEF_DIR ?= $(SB_FULL)/parasitics
FLAT_PARTITION_SPEF_DIR ?= $(CHANNEL_FULL)/parasitics
FLAT_DIR := $(OWN)/flat
FLAT_RUNS := func-SS func-FF shift-SS shift-FF shift-open-SS shift-open-FF

# The drop at the PHY supply pins is read from the top's full run, which includes sign-off's ir check.
IR_PHY_PINS_TARGET ?= ir-phy-pins

# $(call flat_run,mode,corner,open) for a run name such as func-SS or shift-open-FF
flat_run = python3 scripts/flat_timing.py --mode $(1) --corner $(2) $(if $(3),--open-gates) --threads $(OWN_THREADS) \
  --top-netlist $(FLAT_TOP_NETLIST) --partition-netlist $(FLAT_PARTITION_NETLIST) \
  --top-spef $(FLAT_TOP_SPEF_DIR)/$(2).spef --partition-spef $(FLAT_PARTITION_SPEF_DIR)/$(2).spef \
  --out $(FLAT_DIR)/$(1)$(if $(3),_open)_$(2)
flat_words = $(subst -, ,$(1))

# own checks
# The open runs time shift with every clock gate passing its clock, as its test enable makes it do
# on silicon. OpenSTA shuts a gate whose enable is constant 0 in shift, and the chain paths into
# the registers behind it are then timed in no mode.
$(foreach run,$(FLAT_RUNS),$(eval flat-timing-$(run): ; $$(call flat_run,$(firstword $(call flat_words,$(run))),$(lastword \
  $(call flat_words,$(run))),$(filter open,$(call flat_words,$(run))))))

# Every run goes ahead when an earlier one fails, and the target fails after the last.
flat-timing:
	@failed=0; for run in $(FLAT_RUNS); do $(MAKE) --no-print-directory flat-timing-$$run || failed=1; done; test $$failed -eq 0

clock-insertion:
	python3 scripts/clock_insertion.py $(FLAT_DIR)/func_SS/facts.tsv --out $(OWN)/clock_insertion.txt

slvt-share:
	python3 scripts/slvt_share.py --top $(FLAT_TOP_NETLIST) --partition $(FLAT_PARTITION_NETLIST) --out $(OWN)/slvt_share.txt

partition-channels:
	openroad -python -no_splash -exit scripts/partition_channels.py $(BUILD)/top/final.odb

UTILIZATION_ODB ?= $(BUILD)/partition/final.odb

partition-utilization-final:
	set -o pipefail; openroad -python -no_splash -exit scripts/partition_utilization.py $(UTILIZATION_ODB) \
	  2>/dev/null | tee $(OWN)/partition_utilization.txt
	grep -E '^utilization_pct [0-9.]+$$' $(OWN)/partition_utilization.txt

# Threshold swaps of the top's cells chosen on flat timing at SS in func, from the sign-off run's
# netlists and parasitics (scripts/flat_vt_swap.tcl). It writes flow/top/eco_flat_swaps.txt, a
# generated file that is committed, and the top's eco_flat stage makes the swaps.
FLAT_SWAP_MARGIN ?= 5
FLAT_SWAP_DIR := $(OWN)/flat_swap
flat-vt-swaps:
	rm -rf $(FLAT_SWAP_DIR) && mkdir -p $(FLAT_SWAP_DIR)/session
	python3 scripts/flat_stitch.py --top-spef $(FLAT_TOP_SPEF_DIR)/SS.spef --partition-spef $(FLAT_PARTITION_SPEF_DIR)/SS.spef \
	  --top-out $(FLAT_SWAP_DIR)/top_stitched.spef --partition-out $(FLAT_SWAP_DIR)/partition_internal.spef \
	  >$(FLAT_SWAP_DIR)/stitch.txt
	FLAT_OUT=$(FLAT_SWAP_DIR)/session FLAT_CORNER=SS FLAT_MODE=func FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_TOP_SPEF=$(FLAT_SWAP_DIR)/top_stitched.spef \
	  FLAT_PARTITION_SPEF=$(FLAT_SWAP_DIR)/partition_internal.spef FLAT_PARASITICS=extracted FLAT_CLOCKS=propagated \
	  FLAT_SWAP_MARGIN=$(FLAT_SWAP_MARGIN) FLAT_SWAP_LIST=$(FLAT_SWAP_DIR)/eco_flat_swaps.txt \
	  sta -no_splash -threads $(OWN_THREADS) -exit scripts/flat_vt_swap.tcl >$(FLAT_SWAP_DIR)/sta.log 2>&1 \
	  || { tail -20 $(FLAT_SWAP_DIR)/sta.log; exit 1; }
	grep '^flat_vt_swap:' $(FLAT_SWAP_DIR)/sta.log
	cp $(FLAT_SWAP_DIR)/eco_flat_swaps.txt flow/top/eco_flat_swaps.txt

# Threshold swaps of the top's cells chosen on a partition copy's setup budget outside it, from the
# sign-off run's netlists and parasitics at SS in func, and the copy's mean clock in the flat run
# at SS (scripts/flat_budget_swap.tcl). It writes flow/top/eco_flat_swaps.txt, a generated file
# that is committed, and the top's eco_flat stage makes the swaps. On the build of the sixth run of
# record "make signoff from a clean checkout" the top used 842.3 ps of 820 outside u_channel_0's
# link inputs.
FLAT_BUDGET_COPY ?= u_channel_0
FLAT_BUDGET_GROUP ?= link_*
FLAT_BUDGET_PS ?= 820
FLAT_BUDGET_MARGIN ?= 5
FLAT_BUDGET_DIR := $(OWN)/flat_budget_swap
# FLAT_BUDGET_APPLY=LIST makes that list's swaps in the session and reports, and writes no list.
FLAT_BUDGET_APPLY ?=
flat-budget-swaps:
	rm -rf $(FLAT_BUDGET_DIR) && mkdir -p $(FLAT_BUDGET_DIR)/session
	mean=$$(awk -F'\t' '$$1 == "$(FLAT_BUDGET_COPY)" && $$2 == "$(FLAT_BUDGET_GROUP)" && $$3 == "input" { print $$8; exit }' \
	  $(FLAT_DIR)/func_SS/boundary.tsv); test -n "$$mean" || { echo "flat-budget-swaps: no mean clock of $(FLAT_BUDGET_COPY) in $(FLAT_DIR)/func_SS/boundary.tsv"; exit 1; }; \
	python3 scripts/flat_stitch.py --top-spef $(FLAT_TOP_SPEF_DIR)/SS.spef --partition-spef $(FLAT_PARTITION_SPEF_DIR)/SS.spef \
	  --top-out $(FLAT_BUDGET_DIR)/top_stitched.spef --partition-out $(FLAT_BUDGET_DIR)/partition_internal.spef \
	  >$(FLAT_BUDGET_DIR)/stitch.txt && \
	FLAT_OUT=$(FLAT_BUDGET_DIR)/session FLAT_CORNER=SS FLAT_MODE=func FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_TOP_SPEF=$(FLAT_BUDGET_DIR)/top_stitched.spef \
	  FLAT_PARTITION_SPEF=$(FLAT_BUDGET_DIR)/partition_internal.spef FLAT_PARASITICS=extracted FLAT_CLOCKS=propagated \
	  FLAT_OPEN_GATES=0 FLAT_SWAP_COPY=$(FLAT_BUDGET_COPY) FLAT_SWAP_GROUP='$(FLAT_BUDGET_GROUP)' FLAT_SWAP_BUDGET=$(FLAT_BUDGET_PS) \
	  FLAT_SWAP_MARGIN=$(FLAT_BUDGET_MARGIN) FLAT_SWAP_MEAN=$$mean FLAT_SWAP_LIST=$(FLAT_BUDGET_DIR)/eco_flat_swaps.txt \
	  $(if $(FLAT_BUDGET_APPLY),FLAT_SWAP_APPLY=$(FLAT_BUDGET_APPLY)) \
	  sta -no_splash -threads $(OWN_THREADS) -exit scripts/flat_budget_swap.tcl >$(FLAT_BUDGET_DIR)/sta.log 2>&1 \
	  || { tail -20 $(FLAT_BUDGET_DIR)/sta.log; exit 1; }
	grep '^flat_budget_swap:' $(FLAT_BUDGET_DIR)/sta.log
	$(if $(FLAT_BUDGET_APPLY),,cp $(FLAT_BUDGET_DIR)/eco_flat_swaps.txt flow/top/eco_flat_swaps.txt)

.PHONY: flat-vt-swaps flat-budget-swaps flat-timing $(FLAT_RUNS:%=flat-timing-%) clock-insertion slvt-share partition-channels partition-utilization-final

# Trial inputs from the placed databases
# Netlists and SPEF estimated from placement stand in for the routed ones. With no clock tree
# the clock net is one wire, so the flat run leaves the clock ideal and the insertion run shows
# only that the figures are read.
PLACED_INPUTS := $(OWN)/placed

# The placed databases are read as they stand: naming them as prerequisites would let make rerun
# the placement stages of both levels.
$(PLACED_INPUTS)/partition.spef: scripts/flat_placed_inputs.tcl
	@mkdir -p $(@D)
	test -f $(BUILD)/partition/place.odb
	PLACED_DB=$(BUILD)/partition/place.odb PLACED_LEVEL=partition PLACED_OUT=$(@D) \
	  openroad -no_init -no_splash -threads $(OWN_THREADS) -exit scripts/flat_placed_inputs.tcl >$(@D)/partition.log 2>&1

$(PLACED_INPUTS)/top.spef: scripts/flat_placed_inputs.tcl
	@mkdir -p $(@D)
	test -f $(BUILD)/top/place.odb
	PLACED_DB=$(BUILD)/top/place.odb PLACED_LEVEL=top PLACED_OUT=$(@D) PARTITION_LIB_SS=$(BUILD)/partition/abstract/crayfish_channel_ss.lib \
	  openroad -no_init -no_splash -threads $(OWN_THREADS) -exit scripts/flat_placed_inputs.tcl >$(@D)/top.log 2>&1

placed_flat = python3 scripts/flat_timing.py --threads $(OWN_THREADS) \
  --top-netlist $(PLACED_INPUTS)/top.v --partition-netlist $(PLACED_INPUTS)/partition.v \
  --top-spef $(PLACED_INPUTS)/top.spef --partition-spef $(PLACED_INPUTS)/partition.spef

own-checks-placed: $(PLACED_INPUTS)/partition.spef $(PLACED_INPUTS)/top.spef
	-$(placed_flat) --mode func --corner SS --ideal-clocks --out $(OWN)/placed_flat/func_SS
	-$(placed_flat) --mode func --corner FF --ideal-clocks --out $(OWN)/placed_flat/func_FF
	-$(placed_flat) --mode shift --corner SS --ideal-clocks --out $(OWN)/placed_flat/shift_SS
	-$(placed_flat) --mode func --corner SS --out $(OWN)/placed_flat/func_SS_propagated
	-python3 scripts/clock_insertion.py $(OWN)/placed_flat/func_SS_propagated/facts.tsv
	-python3 scripts/slvt_share.py --top $(PLACED_INPUTS)/top.v --partition $(PLACED_INPUTS)/partition.v
	-openroad -python -no_splash -exit scripts/partition_channels.py $(BUILD)/top/place.odb

.PHONY: own-checks-placed

# Bad cases
# Each script must fail on its case, with the reason named here.
flat-timing-bad: $(PLACED_INPUTS)/partition.spef $(PLACED_INPUTS)/top.spef
	! $(placed_flat) --partition-spef tests/cases/flat_timing_stray.spef --mode func --corner SS --ideal-clocks \
	  --out $(OWN)/bad/flat_timing >$(OWN)/flat_timing_bad.log 2>&1
	grep "^FAIL" $(OWN)/flat_timing_bad.log
	grep -q "^FAIL parasitics: [0-9]* names of the SPEF not found" $(OWN)/flat_timing_bad.log
	grep -q "^FAIL parasitics: [0-9]* drivers have none" $(OWN)/flat_timing_bad.log
	grep -q "^FAIL stitch: .* has no port nets" $(OWN)/flat_timing_bad.log
	! $(placed_flat) --limits tests/cases/flat_timing_shift_20ns.limits.toml --mode shift --corner SS --ideal-clocks \
	  --out $(OWN)/bad/flat_timing_period >$(OWN)/flat_timing_period_bad.log 2>&1
	grep "^FAIL" $(OWN)/flat_timing_period_bad.log
	grep -q "^FAIL constraints: period 10000 ps is not the shift clock's 20000 ps" $(OWN)/flat_timing_period_bad.log
	sed 's/^input_ns = \[\([0-9.]*\), 0.78\]/input_ns = [\1, 0.1]/' signoff/crayfish_channel.toml >$(OWN)/bad/tight_budget.toml
	! cmp -s signoff/crayfish_channel.toml $(OWN)/bad/tight_budget.toml
	! $(placed_flat) --partition-config $(OWN)/bad/tight_budget.toml --mode func --corner SS --ideal-clocks \
	  --out $(OWN)/bad/flat_timing_budget >$(OWN)/flat_timing_budget_bad.log 2>&1
	grep "^FAIL" $(OWN)/flat_timing_budget_bad.log
	grep -q "^FAIL budget: u_channel_[0-7] mesh_\* inputs use [0-9.]* ps outside the partition, above the budget of 100 ps" \
	  $(OWN)/flat_timing_budget_bad.log

# The skid's spare gate has its test enable tied low, so it stays shut in shift and the open run
# must find the registers behind it without a clock. With every scan input tied low, no chain
# path is left to time behind the gates.
flat-timing-open-gates-bad: $(PLACED_INPUTS)/partition.spef $(PLACED_INPUTS)/top.spef
	@mkdir -p $(OWN)/bad
	python3 tests/cases/tied_test_inputs.py spare-gate-enable $(PLACED_INPUTS)/partition.v $(OWN)/bad/shut_gate_partition.v
	! $(placed_flat) --partition-netlist $(OWN)/bad/shut_gate_partition.v --mode shift --corner SS --ideal-clocks \
	  --open-gates --out $(OWN)/bad/flat_timing_shut_gate >$(OWN)/flat_timing_shut_gate_bad.log 2>&1
	grep "^FAIL" $(OWN)/flat_timing_shut_gate_bad.log
	grep -q "^FAIL [0-9]* clock pins of registers, SRAMs or the PHY see no clock" $(OWN)/flat_timing_shut_gate_bad.log
	grep -q "^FAIL open gates: 8 clock gates have a test enable that is not 1 in shift, first u_channel_0/u_ingress/u_spare_gate/u_icg" \
	  $(OWN)/flat_timing_shut_gate_bad.log
	python3 tests/cases/tied_test_inputs.py scan-inputs $(PLACED_INPUTS)/partition.v $(OWN)/bad/no_chain_partition.v
	python3 tests/cases/tied_test_inputs.py scan-inputs $(PLACED_INPUTS)/top.v $(OWN)/bad/no_chain_top.v
	! $(placed_flat) --partition-netlist $(OWN)/bad/no_chain_partition.v --top-netlist $(OWN)/bad/no_chain_top.v \
	  --mode shift --corner SS --ideal-clocks --open-gates --out $(OWN)/bad/flat_timing_no_chain \
	  >$(OWN)/flat_timing_no_chain_bad.log 2>&1
	grep "^FAIL" $(OWN)/flat_timing_no_chain_bad.log
	grep -q "^FAIL open gates: no timed path ends at the SI pin of a register behind a clock gate" \
	  $(OWN)/flat_timing_no_chain_bad.log

# The top's file lacks the pin of one copy's port net, so the stitcher must refuse the pair.
flat-stitch-bad:
	@mkdir -p $(OWN)/bad
	! python3 scripts/flat_stitch.py --top-spef tests/cases/flat_stitch_top.spef \
	  --partition-spef tests/cases/flat_stitch_partition.spef --top-out $(OWN)/bad/flat_stitch_top.spef \
	  --partition-out $(OWN)/bad/flat_stitch_partition.spef >$(OWN)/flat_stitch_bad.log 2>&1
	grep "^FAIL" $(OWN)/flat_stitch_bad.log
	grep -q "^FAIL stitch: port net link_tx_credit of u_channel_1 joins no top net" $(OWN)/flat_stitch_bad.log

clock-insertion-bad:
	@mkdir -p $(OWN)
	! python3 scripts/clock_insertion.py tests/cases/clock_insertion_late.tsv >$(OWN)/clock_insertion_bad.log 2>&1
	grep "^FAIL" $(OWN)/clock_insertion_bad.log
	grep -q "^FAIL insertion 640.0 ps at u_channel_7/u_landing/_200_/CLK above 595" $(OWN)/clock_insertion_bad.log
	grep -q "^FAIL skew 210.0 ps above 100" $(OWN)/clock_insertion_bad.log

slvt-share-bad:
	@mkdir -p $(OWN)
	! python3 scripts/slvt_share.py --top tests/cases/slvt_heavy.v --partition tests/cases/slvt_heavy.v >$(OWN)/slvt_share_bad.log 2>&1
	grep "^FAIL" $(OWN)/slvt_share_bad.log
	grep -q "^FAIL partition: SLVT share 75.0% above 25%" $(OWN)/slvt_share_bad.log

partition-channels-bad:
	@mkdir -p $(OWN)
	openroad -python -no_splash -exit tests/cases/wide_channel.py $(BUILD)/top/place.odb $(OWN)/wide_channel.odb >$(OWN)/wide_channel.log 2>&1
	! openroad -python -no_splash -exit scripts/partition_channels.py $(OWN)/wide_channel.odb >$(OWN)/partition_channels_bad.log 2>&1
	grep "^FAIL" $(OWN)/partition_channels_bad.log
	grep -q "^FAIL channel u_channel_4 to u_channel_5 is 14.10 um, above 12 um" $(OWN)/partition_channels_bad.log

own-checks-bad: clock-insertion-bad slvt-share-bad partition-channels-bad flat-timing-bad flat-timing-open-gates-bad \
  flat-stitch-bad

.PHONY: flat-timing-bad flat-timing-open-gates-bad flat-stitch-bad clock-insertion-bad slvt-share-bad partition-channels-bad own-checks-bad

# Full sign-off
# The parts run side by side where their inputs allow: the partition's sign-off and scan run
# beside the top's build, and the own checks after the top's sign-off. A part that fails stops
# none of the later ones, and the summary gives each outcome and its time. The thread counts are
# those of the fifth pass, so that the stages repeat its results.
SIGNOFF_SUMMARY := $(BUILD)/signoff_summary.txt
SIGNOFF_PARTS_DIR := $(OWN)/signoff
SIGNOFF_PARTS := build-partition build-top signoff-channel signoff-sb \
  $(FLAT_RUNS:%=flat-timing-%) clock-insertion slvt-share partition-channels partition-utilization \
  scan-sim-channel scan-sim-sb ir-phy-pins targets

# Stage by stage, because a stage's stamp hashes the previous stage's database, which a clean
# checkout does not have when make reaches the stamp.
PARTITION_STAGES := synth.v synth.odb floorplan.odb pdn.odb scan.odb place.odb stitch.odb cts.odb groute.odb route.odb final.odb
SIGNOFF_FLOW_THREADS ?= 8
SIGNOFF_TOP_THREADS ?= 12
signoff_build-partition = $(foreach stage,$(PARTITION_STAGES),\
  $(MAKE) --no-print-directory $(PARTITION)/$(stage) FLOW_THREADS=$(SIGNOFF_FLOW_THREADS) &&) \
  $(MAKE) --no-print-directory partition-final FLOW_THREADS=$(SIGNOFF_FLOW_THREADS) && \
  $(MAKE) --no-print-directory partition-abstract FLOW_THREADS=$(SIGNOFF_FLOW_THREADS)
signoff_build-top = $(MAKE) --no-print-directory synth LEVEL=top && \
  $(MAKE) --no-print-directory top-final TOP_THREADS=$(SIGNOFF_TOP_THREADS)

# `signoff run` exits 0 on PASS and OPEN, so the verdict itself is read.
signoff_signoff-channel = signoff run signoff/crayfish_channel.toml -j $(SIGNOFF_JOBS) --out $(CHANNEL_FULL); \
  grep -q '"verdict": "PASS"' $(CHANNEL_FULL)/report.json
signoff_signoff-sb = signoff run signoff/crayfish_sb.toml -j $(SIGNOFF_JOBS) --out $(SB_FULL); \
  grep -q '"verdict": "PASS"' $(SB_FULL)/report.json

$(foreach run,$(FLAT_RUNS),$(eval signoff_flat-timing-$(run) = $$(MAKE) --no-print-directory -s flat-timing-$(run)))
signoff_clock-insertion = $(MAKE) --no-print-directory -s clock-insertion
signoff_slvt-share = $(MAKE) --no-print-directory -s slvt-share
signoff_partition-channels = $(MAKE) --no-print-directory -s partition-channels
signoff_partition-utilization = $(MAKE) --no-print-directory -s partition-utilization-final
signoff_scan-sim-channel = $(MAKE) --no-print-directory -s scan-sim-channel
signoff_scan-sim-sb = $(MAKE) --no-print-directory -s scan-sim-sb
# floorplan and scan targets on the placed and the final partition and the final top
signoff_targets = $(OPENROAD_PYTHON) scripts/check_targets.py $(PARTITION)/place.odb $(PARTITION)/final.odb \
  $(BUILD)/top/final.odb
signoff_ir-phy-pins = $(MAKE) --no-print-directory -s $(IR_PHY_PINS_TARGET) SIGNOFF_IR_DIR=$(SB_FULL)

# Lines of a part's log that carry its figures or its failure
SIGNOFF_FIGURES := ^FAIL|^check_targets|^SIGNOFF|WNS|^insertion|^skew|^PHY clock pin|SLVT of|^widest channel|^utilization_pct|^IR_PHY_PINS|^SCAN|PASS$$

# A part's result line is "pass NAME SECONDS s" or "fail NAME SECONDS s", then its figures, and for
# a failed part the last three lines of its log (a table header with WNS once hid a stage's error).
$(SIGNOFF_PARTS_DIR)/%.result: FORCE
	@mkdir -p $(@D)
	@echo "start $* $$(date -u +%H:%M:%S)"
	@start=$$(date +%s); \
	if ( set -o pipefail; $(signoff_$*) ) >$(SIGNOFF_PARTS_DIR)/$*.log 2>&1; then result=pass; else result=fail; fi; \
	{ echo "$$result $* $$(( $$(date +%s) - start )) s"; \
	  grep -E "$(SIGNOFF_FIGURES)" $(SIGNOFF_PARTS_DIR)/$*.log | grep -v '^start ' | tail -n 8 | sed 's/^/    /'; \
	  if [ $$result = fail ]; then tail -n 3 $(SIGNOFF_PARTS_DIR)/$*.log | sed 's/^/    last: /'; fi; } | tee $@

# What each part waits for. A sign-off run empties its --out folder, so the channel's run ends
# before the top's, whose levels check reads it. The flat runs and the checks on the sign-off
# netlists read the top's run, and the insertion figures the flat run at SS.
SIGNOFF_AFTER_build-top := build-partition
SIGNOFF_AFTER_signoff-channel := build-partition
SIGNOFF_AFTER_scan-sim-channel := build-partition
SIGNOFF_AFTER_partition-utilization := build-partition
SIGNOFF_AFTER_signoff-sb := build-top signoff-channel
SIGNOFF_AFTER_targets := build-top
SIGNOFF_AFTER_clock-insertion := flat-timing-func-SS
SIGNOFF_LATE := $(FLAT_RUNS:%=flat-timing-%) slvt-share partition-channels scan-sim-sb ir-phy-pins
$(foreach part,$(SIGNOFF_LATE),$(eval SIGNOFF_AFTER_$(part) := signoff-sb))
$(foreach part,$(SIGNOFF_PARTS),$(eval $(SIGNOFF_PARTS_DIR)/$(part).result: | \
  $(SIGNOFF_AFTER_$(part):%=$(SIGNOFF_PARTS_DIR)/%.result)))

# At most SIGNOFF_SIDE parts at once
SIGNOFF_SIDE ?= 3
signoff:
	@rm -f $(SIGNOFF_PARTS_DIR)/*.result
	@mkdir -p $(SIGNOFF_PARTS_DIR)
	@date +%s >$(SIGNOFF_PARTS_DIR)/start
	@$(MAKE) --no-print-directory -j $(SIGNOFF_SIDE) $(SIGNOFF_PARTS:%=$(SIGNOFF_PARTS_DIR)/%.result)
	@{ echo "make signoff at commit $$(git rev-parse --short HEAD), started $$(date -u -d @$$(cat $(SIGNOFF_PARTS_DIR)/start) '+%Y-%m-%d %H:%M UTC')"; \
	  cat $(SIGNOFF_PARTS:%=$(SIGNOFF_PARTS_DIR)/%.result); \
	  passed=$$(cat $(SIGNOFF_PARTS:%=$(SIGNOFF_PARTS_DIR)/%.result) | grep -c '^pass '); \
	  echo "$$passed passed, $$(( $(words $(SIGNOFF_PARTS)) - passed )) failed, $$(( $$(date +%s) - $$(cat $(SIGNOFF_PARTS_DIR)/start) )) s in all"; \
	} >$(SIGNOFF_SUMMARY)
	@cat $(SIGNOFF_SUMMARY)
	@test $$(grep -c '^pass ' $(SIGNOFF_SUMMARY)) -eq $(words $(SIGNOFF_PARTS))

.PHONY: signoff
