# Scan chains: shift simulation of each level's netlist, stitching on copies, cases that must fail
#   make scan-sim-channel   shift through the partition's 4 chains (SCAN_CHANNEL_NETLIST)
#   make scan-sim-sb        shift through the top's 8 chains and the partitions' 32 (SCAN_SB_NETLIST)
#   make scan-placed        stitch copies of both placed databases and shift through them
#   make scan-bad           scan_stitch.py and the shift simulation on inputs they must refuse

SCAN := $(BUILD)/scan
export SCAN_SHIFT_THREADS ?= 2

# Nothing here names another area's database as a prerequisite, so these targets never start a
# flow stage. A database that is missing stops the target.
SCAN_CHANNEL_DB ?= $(BUILD)/partition/final.odb
SCAN_SB_DB ?= $(BUILD)/top/final.odb
SCAN_PARTITION_PLACED ?= $(BUILD)/partition/place.odb
SCAN_TOP_PLACED ?= $(BUILD)/top/place.odb

# By default the netlists are written from the final databases of both levels.
SCAN_CHANNEL_NETLIST ?= $(SCAN)/channel_final.v
SCAN_SB_NETLIST ?= $(SCAN)/sb_final.v

# $(call scan_netlist,database,netlist)
define scan_netlist
	@test -s $(1) || { echo "scan: $(1) not found"; exit 1; }
	@mkdir -p $(dir $(2))
	echo "read_db $(1); write_verilog $(2)" | openroad -no_init -no_splash -exit >$(2).log 2>&1 \
	  || { tail -5 $(2).log; exit 1; }
endef

$(SCAN)/channel_final.v: FORCE
	$(call scan_netlist,$(SCAN_CHANNEL_DB),$@)

$(SCAN)/sb_final.v: FORCE
	$(call scan_netlist,$(SCAN_SB_DB),$@)

scan-sim-channel: $(filter $(SCAN)/%,$(SCAN_CHANNEL_NETLIST))
	SCAN_SHIFT_DIR=$(SCAN)/sim_channel scripts/scan_shift.sh channel $(SCAN_CHANNEL_NETLIST)

scan-sim-sb: $(filter $(SCAN)/%,$(SCAN_SB_NETLIST) $(SCAN_CHANNEL_NETLIST))
	SCAN_SHIFT_DIR=$(SCAN)/sim_sb scripts/scan_shift.sh sb $(SCAN_SB_NETLIST) $(SCAN_CHANNEL_NETLIST)

# copies of the placed databases
# The top's placed database may predate its scan stage, so its copy is swapped first.
$(SCAN)/partition_stitched.odb: scripts/scan_stitch.py
	@test -s $(SCAN_PARTITION_PLACED) || { echo "scan: $(SCAN_PARTITION_PLACED) not found"; exit 1; }
	@mkdir -p $(@D)
	STAGE_INPUT=$(SCAN_PARTITION_PLACED) STAGE_OUTPUT=$@ SCAN_CHAINS=4 SCAN_FIRST_PORT=0 \
	  openroad -python -no_init -no_splash -exit scripts/scan_stitch.py >$(SCAN)/partition_stitch.log 2>&1 \
	  || { tail -5 $(SCAN)/partition_stitch.log; exit 1; }
	grep -A 8 "scan flops in" $(SCAN)/partition_stitch.log

$(SCAN)/top_swapped.odb: tests/cases/scan_swap_placed.py
	@test -s $(SCAN_TOP_PLACED) || { echo "scan: $(SCAN_TOP_PLACED) not found"; exit 1; }
	@mkdir -p $(@D)
	openroad -python -no_init -no_splash -exit tests/cases/scan_swap_placed.py $(SCAN_TOP_PLACED) $@ \
	  >$(SCAN)/top_swap.log 2>&1 || { tail -5 $(SCAN)/top_swap.log; exit 1; }

$(SCAN)/top_stitched.odb: $(SCAN)/top_swapped.odb scripts/scan_stitch.py
	STAGE_INPUT=$< STAGE_OUTPUT=$@ SCAN_CHAINS=8 SCAN_FIRST_PORT=32 \
	  openroad -python -no_init -no_splash -exit scripts/scan_stitch.py >$(SCAN)/top_stitch.log 2>&1 \
	  || { tail -5 $(SCAN)/top_stitch.log; exit 1; }
	grep -A 12 "scan flops in" $(SCAN)/top_stitch.log

$(SCAN)/%_stitched.v: $(SCAN)/%_stitched.odb
	$(call scan_netlist,$<,$@)

scan-placed: $(SCAN)/partition_stitched.v $(SCAN)/top_stitched.v
	$(MAKE) --no-print-directory scan-sim-channel SCAN_CHANNEL_NETLIST=$(SCAN)/partition_stitched.v
	$(MAKE) --no-print-directory scan-sim-sb SCAN_CHANNEL_NETLIST=$(SCAN)/partition_stitched.v \
	  SCAN_SB_NETLIST=$(SCAN)/top_stitched.v

# Cases that must fail, each with the line that names its fault. The stitch cases start from the
# placed partition, the simulation cases from its stitched netlist.
SCAN_BAD := $(SCAN)/bad
scan_stitch_bad = STAGE_INPUT=$(1) STAGE_OUTPUT=$(SCAN_BAD)/refused.odb SCAN_CHAINS=$(2) SCAN_FIRST_PORT=0 \
  openroad -python -no_init -no_splash -exit scripts/scan_stitch.py

scan-bad: $(SCAN)/partition_stitched.v
	@mkdir -p $(SCAN_BAD)
	openroad -python -no_init -no_splash -exit tests/cases/scan_bad_inputs.py $(SCAN_PARTITION_PLACED) $(SCAN_BAD) \
	  >$(SCAN_BAD)/cases.log 2>&1
	! $(call scan_stitch_bad,$(SCAN_BAD)/no_scan_en.odb,4) >$(SCAN_BAD)/no_scan_en.log 2>&1
	grep "ERROR no scan_en port or net" $(SCAN_BAD)/no_scan_en.log
	! $(call scan_stitch_bad,$(SCAN_BAD)/plain_flop.odb,4) >$(SCAN_BAD)/plain_flop.log 2>&1
	grep "ERROR 1 flops or latches without a scan twin" $(SCAN_BAD)/plain_flop.log
	! $(call scan_stitch_bad,$(SCAN_PARTITION_PLACED),5) >$(SCAN_BAD)/missing_port.log 2>&1
	grep "ERROR chain 4: port scan_in\[4\] or scan_out\[4\] missing" $(SCAN_BAD)/missing_port.log
	tests/cases/scan_bad_netlist.sh broken $(SCAN)/partition_stitched.v $(SCAN_BAD)/broken.v
	! SCAN_SHIFT_DIR=$(SCAN_BAD)/sim_broken scripts/scan_shift.sh channel $(SCAN_BAD)/broken.v >$(SCAN_BAD)/broken.log 2>&1
	grep "never reached scan_out" $(SCAN_BAD)/broken.log
	tests/cases/scan_bad_netlist.sh ungated $(SCAN)/partition_stitched.v $(SCAN_BAD)/ungated.v
	! SCAN_SHIFT_DIR=$(SCAN_BAD)/sim_ungated scripts/scan_shift.sh channel $(SCAN_BAD)/ungated.v >$(SCAN_BAD)/ungated.log 2>&1
	grep "gated outputs high or unknown" $(SCAN_BAD)/ungated.log
	! SCAN_LENGTHS="1 1 1 1" SCAN_SHIFT_DIR=$(SCAN_BAD)/sim_lengths \
	  scripts/scan_shift.sh channel $(SCAN)/partition_stitched.v >$(SCAN_BAD)/lengths.log 2>&1
	grep -E "chain 0: [0-9]+ flops, 1 expected" $(SCAN_BAD)/lengths.log
	sed 's/SE ? SI : D/SE ? D : SI/' tb/scan_cells.v >$(SCAN_BAD)/swapped_cells.v
	! SCAN_CELL_MODELS=$(SCAN_BAD)/swapped_cells.v SCAN_SHIFT_DIR=$(SCAN_BAD)/sim_cells \
	  scripts/scan_shift.sh channel $(SCAN)/partition_stitched.v >$(SCAN_BAD)/cells.log 2>&1
	grep "the cell models differ from the kit's" $(SCAN_BAD)/cells.log
	@echo "scan-bad: 7 of 7 cases refused"

.PHONY: scan-sim-channel scan-sim-sb scan-placed scan-bad
