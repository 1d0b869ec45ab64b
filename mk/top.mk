# crayfish_sb physical flow: floorplan, power grid, drop estimate, placement, clock tree, routing
#   make top-place      build/top/place.odb and its timing report
#   make top-ir         static drop estimate on build/top/pdn.odb
#   make top-stitch     top scan chains on the placed database
#   make top-cts        clock trunk, register tree and repair at the slow and fast corners
#   make top-route      global route, antenna repair, detailed route and fill
#   make top-route-fix  the nets of the route stage's last markers routed again, and fill
#   make top-eco        ECO on the routed top: PHY clock delay, slew, setup and hold repair, routing
#   make top-eco-vt     faster thresholds of the same footprint on the ECO's last setup paths
#   make top-eco-flat   the same on the paths that flat timing finds short (list by make flat-vt-swaps)
#   make top-final      final database, netlist, GDS with the partitions, report
#   make top-picture    runs/top_route.png from the final GDS
#   make top-clock-probe  partition clock pins and mesh-input hold of PROBE_DIR/cts.odb (PROBE_WIRES placement or global)

TOP_DIR := $(BUILD)/top
TOP_THREADS ?= 6
TOP_IR_NETS ?= VDD VSS
PARTITION_LEF ?= $(BUILD)/partition/abstract/crayfish_channel.lef
PARTITION_LIB_SS ?= $(BUILD)/partition/abstract/crayfish_channel_ss.lib
PARTITION_LIB_TT ?= $(BUILD)/partition/abstract/crayfish_channel_tt.lib
PARTITION_LIB_FF ?= $(BUILD)/partition/abstract/crayfish_channel_ff.lib
PARTITION_GDS ?= $(BUILD)/partition/final.gds
TOP_LEFS := views/d2d_phy.lef $(PARTITION_LEF)
TOP_VIEWS := $(TOP_LEFS) views/d2d_phy_ss.lib $(PARTITION_LIB_SS)
TOP_FAST_VIEWS := views/d2d_phy_ff.lib $(PARTITION_LIB_FF)

# outline settings in um
TOP_CHANNEL ?= 10
TOP_BAND ?= 92
TOP_STRIP ?= 8
TOP_OUTLINE := TOP_CHANNEL=$(TOP_CHANNEL) TOP_BAND=$(TOP_BAND) TOP_STRIP=$(TOP_STRIP)

# The thread count stays out of the stamps, since it does not change a result.
TOP_SETTINGS := TOP_IR_NETS="$(TOP_IR_NETS)" PARTITION_LEF=$(PARTITION_LEF) \
  PARTITION_LIB_SS=$(PARTITION_LIB_SS) PARTITION_LIB_TT=$(PARTITION_LIB_TT) \
  PARTITION_LIB_FF=$(PARTITION_LIB_FF) TOP_NETLIST=$(TOP_DIR)/synth.v $(TOP_OUTLINE)
TOP_ENV := TOP_THREADS=$(TOP_THREADS) $(TOP_SETTINGS)

# A stage reruns when the hash of its inputs or settings changes, never on a date alone.
# Partition views are hashed but are no prerequisites, so that this flow never starts the
# partition's own stages. A view that is missing stops the stamp.
# $(call top_stamp,settings,files)
define top_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi
endef
# Only the top's own earlier outputs are prerequisites: a committed file that a fresh checkout
# gives a new date reruns nothing unless its hash changes.
top_prerequisites = $(filter $(BUILD)/%,$(filter-out $(BUILD)/partition/%,$(1)))

TOP_FLOORPLAN_INPUTS := $(TOP_DIR)/synth.v $(TOP_LEFS) flow/top/setup.tcl flow/top/floorplan.py
TOP_PDN_INPUTS := $(TOP_DIR)/floorplan.odb $(TOP_LEFS) flow/top/setup.tcl flow/top/pdn.tcl flow/top/grid_vias.tcl flow/top/bumps.tcl
TOP_IR_INPUTS := $(TOP_DIR)/pdn.odb $(TOP_VIEWS) views/d2d_phy_tt.lib $(PARTITION_LIB_TT) flow/top/setup.tcl flow/top/ir.tcl flow/top/bumps.tcl
TOP_SCAN_INPUTS := $(TOP_DIR)/pdn.odb scripts/scan_swap.py
TOP_PLACE_INPUTS := $(TOP_DIR)/scan.odb $(TOP_VIEWS) flow/top/setup.tcl flow/top/place.tcl flow/top/hub_group.tcl flow/top/crayfish_sb.sdc

$(TOP_DIR)/floorplan.stamp: $(call top_prerequisites,$(TOP_FLOORPLAN_INPUTS)) FORCE
	$(call top_stamp,$(TOP_SETTINGS),$(TOP_FLOORPLAN_INPUTS))

$(TOP_DIR)/pdn.stamp: $(call top_prerequisites,$(TOP_PDN_INPUTS)) FORCE
	$(call top_stamp,$(TOP_SETTINGS),$(TOP_PDN_INPUTS))

$(TOP_DIR)/ir.stamp: $(call top_prerequisites,$(TOP_IR_INPUTS)) FORCE
	$(call top_stamp,$(TOP_SETTINGS),$(TOP_IR_INPUTS))

$(TOP_DIR)/scan.stamp: $(call top_prerequisites,$(TOP_SCAN_INPUTS)) FORCE
	$(call top_stamp,,$(TOP_SCAN_INPUTS))

$(TOP_DIR)/place.stamp: $(call top_prerequisites,$(TOP_PLACE_INPUTS)) FORCE
	$(call top_stamp,$(TOP_SETTINGS),$(TOP_PLACE_INPUTS))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp $(call top_prerequisites,$(TOP_FLOORPLAN_INPUTS))
	set -o pipefail; $(TOP_ENV) STAGE_OUTPUT=$@ openroad -python -no_splash -exit flow/top/floorplan.py 2>&1 | tee $(TOP_DIR)/floorplan.log
	test -s $@

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.stamp $(call top_prerequisites,$(TOP_PDN_INPUTS))
	set -o pipefail; $(TOP_ENV) STAGE_INPUT=$(TOP_DIR)/floorplan.odb STAGE_OUTPUT=$@ openroad -no_splash -exit flow/top/pdn.tcl 2>&1 | tee $(TOP_DIR)/pdn.log
	test -s $@

$(TOP_DIR)/ir.rpt: $(TOP_DIR)/ir.stamp $(call top_prerequisites,$(TOP_IR_INPUTS))
	set -o pipefail; $(TOP_ENV) STAGE_INPUT=$(TOP_DIR)/pdn.odb STAGE_OUTPUT=$@ openroad -no_splash -exit flow/top/ir.tcl 2>&1 | tee $(TOP_DIR)/ir.log
	test -s $@

# plain flops to SDFHx1 ahead of placement, SI on the flop's own QN until stitching
$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.stamp $(call top_prerequisites,$(TOP_SCAN_INPUTS))
	set -o pipefail; STAGE_INPUT=$(TOP_DIR)/pdn.odb STAGE_OUTPUT=$@ openroad -python -no_splash -threads $(TOP_THREADS) -exit scripts/scan_swap.py 2>&1 | tee $(TOP_DIR)/scan.log
	test -s $@

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.stamp $(call top_prerequisites,$(TOP_PLACE_INPUTS))
	set -o pipefail; $(TOP_ENV) STAGE_INPUT=$(TOP_DIR)/scan.odb STAGE_OUTPUT=$@ openroad -no_splash -exit flow/top/place.tcl 2>&1 | tee $(TOP_DIR)/place.log
	test -s $@

# Scan chains by location. Until scripts/scan_stitch.py lands the stage copies the placed
# database, and its stamp changes when the script appears.
TOP_SCAN_STITCH := $(wildcard scripts/scan_stitch.py)
TOP_SCAN_CHAINS := SCAN_CHAINS=8 SCAN_FIRST_PORT=32
TOP_STITCH_SETTINGS := $(if $(TOP_SCAN_STITCH),$(TOP_SCAN_CHAINS),copy)
TOP_STITCH_INPUTS := $(TOP_DIR)/place.odb $(TOP_SCAN_STITCH)

# Partition clock latency in ps for the tree's balance. Empty: the partition Liberty's own figure.
PARTITION_CLOCK_LATENCY ?=
# Hold margin in ps at the tree stage, against placement parasitics. Sign-off's extraction read
# the fifth pass's hold 17 ps worse than this stage had repaired it to.
TOP_HOLD_MARGIN ?= 20
# the same for the QN-to-SI hops of the scan chains, held inside one leaf of the tree; at 8 ps,
# five queue hops missed by 5.6 ps at FF in sign-off (record "Top routed on the frozen outline")
TOP_SCAN_HOLD_MARGIN ?= 16
# Hold margin in ps that the mesh inputs' delay cells behind the port buffers aim at, worst corner.
# On the routed top of the frozen outline, flat timing read the mesh inputs' hold 15 ps (FF) and
# about 40 ps (SS) below what the partition's views without drivers give (record "Top, reset
# copies"). 30 ps covers the fast corner's gap, where 518 pins missed, and the delay cells that
# it adds also lift the same pins at SS.
TOP_MESH_HOLD_MARGIN ?= 30
# 1 (fifth pass on): the trunk's buffers in the port strip join its group, so they stay above their pins
TOP_TRUNK_IN_STRIP ?= 1
# 1: a register that the tree builder left on a net of buffers moves to the nearest one's output
TOP_SINKS_ON_LEAVES ?= 1
TOP_CTS_SETTINGS := $(TOP_SETTINGS) $(TOP_SCAN_CHAINS) PARTITION_CLOCK_LATENCY=$(PARTITION_CLOCK_LATENCY) \
  TOP_MESH_HOLD_MARGIN=$(TOP_MESH_HOLD_MARGIN) TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) TOP_SCAN_HOLD_MARGIN=$(TOP_SCAN_HOLD_MARGIN) \
  TOP_TRUNK_IN_STRIP=$(TOP_TRUNK_IN_STRIP) TOP_SINKS_ON_LEAVES=$(TOP_SINKS_ON_LEAVES)
TOP_CTS_INPUTS := $(TOP_DIR)/stitch.odb $(TOP_VIEWS) $(TOP_FAST_VIEWS) flow/top/corners.tcl flow/top/cts.tcl flow/top/hub_group.tcl \
  flow/scan_leaves.tcl \
  flow/top/crayfish_sb.sdc

TOP_LAYER_ADJUSTMENT ?= 0.10
TOP_CONGESTION_ITERATIONS ?= 5
TOP_ALLOW_CONGESTION ?= 1
# Setup repair on the global routes, over every failing endpoint. With the reset copies the
# global routes missed setup by 98.9 ps (TNS -5,815 ps) on the outer channels' link outputs into
# the queues' clock gate enables, on u_config_regs and on u_link_restart, which the tree stage's
# placement parasitics had read as met (record "Top, reset copies").
TOP_REPAIR_TNS ?= 100
TOP_ROUTE_SETUP_REPAIR ?= 1
# slew and hold repair on the global routes (flow/top/route.tcl), slew margin in percent,
# hold margin in ps
TOP_ROUTE_REPAIR ?= 1
TOP_ROUTE_SLEW_MARGIN ?= 30
TOP_ROUTE_HOLD_MARGIN ?= 15
TOP_ROUTE_HOLD_REPAIR ?= 0
# last detailed routing round, counted from 0 (flow/top/route.tcl)
# Round 8 is the router's first stubborn-tiles round, whose workers grew from 21 to 49 GB at 60%
# on the frozen outline and ran the machine out of memory twice, with 55 violations left.
TOP_ROUTE_ITERATIONS ?= 7
TOP_ROUTE_SETTINGS := $(TOP_SETTINGS) TOP_LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT) TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
  TOP_ROUTE_REPAIR=$(TOP_ROUTE_REPAIR) TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
  TOP_ROUTE_SLEW_MARGIN=$(TOP_ROUTE_SLEW_MARGIN) TOP_ROUTE_HOLD_MARGIN=$(TOP_ROUTE_HOLD_MARGIN) \
  TOP_ROUTE_HOLD_REPAIR=$(TOP_ROUTE_HOLD_REPAIR) \
  TOP_CONGESTION_ITERATIONS=$(TOP_CONGESTION_ITERATIONS) TOP_ALLOW_CONGESTION=$(TOP_ALLOW_CONGESTION) TOP_REPAIR_TNS=$(TOP_REPAIR_TNS) \
  TOP_ROUTE_SETUP_REPAIR=$(TOP_ROUTE_SETUP_REPAIR)
TOP_ROUTE_INPUTS := $(TOP_DIR)/cts.odb $(TOP_VIEWS) $(TOP_FAST_VIEWS) flow/top/corners.tcl flow/top/route.tcl flow/top/route_def.tcl \
  flow/top/grid_vias.tcl flow/top/hub_group.tcl flow/top/fill.tcl \
  flow/top/crayfish_sb.sdc

# route repair: the nets of the route stage's last markers are routed again (flow/top/route_fix.tcl)
# It comes before the ECO's settings, which name its database: set after them, TOP_ROUTE_FIX was
# still empty there, and the ECO of the reset copies build started from the route stage's own.
TOP_ROUTE_FIX ?= 1
TOP_ROUTE_FIX_ITERATIONS ?= 7
TOP_ROUTE_FIX_PASSES ?= 3
# From the second pass on, signal nets with a pin this near a marker (um) are routed again too.
TOP_ROUTE_FIX_REACH ?= 1.5
TOP_ROUTE_FIX_INPUTS := $(TOP_DIR)/route_unfilled.odb $(TOP_DIR)/route.drc.rpt flow/top/route_fix.tcl flow/top/fill.tcl

# ECO on the routed top: slew, setup and hold repair on its extracted wires, then further routing
# rounds. It starts from the route repair's database where that stage runs. Its hold margin is
# its own and small, since a post-route ECO is for the last endpoints only: at the tree stage's
# 20 ps the fifth pass's ECO changed 1,960 cells and did not route clean.
TOP_ECO_ITERATIONS ?= 8
TOP_ECO_HOLD_MARGIN ?= 2
# setup margin in ps for the nets that the ECO routes again
TOP_ECO_SETUP_MARGIN ?= 5
# hold in ps that the delay buffers before the PHY's clock pin aim at, from and into the PHY
TOP_ECO_PHY_HOLD ?= 8
# 1: every scan enable net is routed again from the start (flow/top/eco.tcl)
TOP_ECO_ENABLE_NETS ?= 0
TOP_ECO_SETTINGS := $(TOP_SETTINGS) TOP_LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT) TOP_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
  TOP_ECO_ITERATIONS=$(TOP_ECO_ITERATIONS) TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
  TOP_ECO_PHY_HOLD=$(TOP_ECO_PHY_HOLD) TOP_ECO_ENABLE_NETS=$(TOP_ECO_ENABLE_NETS)
TOP_ECO_SOURCE := $(TOP_DIR)/$(if $(filter 1,$(TOP_ROUTE_FIX)),route_fix,route)_unfilled.odb
TOP_ECO_INPUTS := $(TOP_ECO_SOURCE) $(TOP_VIEWS) $(TOP_FAST_VIEWS) flow/top/corners.tcl flow/top/extract.tcl \
  flow/top/eco.tcl flow/top/hub_group.tcl flow/top/fill.tcl flow/top/names.tcl flow/top/crayfish_sb.sdc

# route repair after the ECO, by the route repair's script on the ECO's database and markers
# The ECO of the build on the flat budgets stopped twice at a scan enable pin without access
# (DRT-1231); with those cells' nets routed again, its router ended at 165 markers in the hub,
# unchanged from its third round to its eighth.
TOP_ECO_FIX ?= 1
TOP_ECO_FIX_INPUTS := $(TOP_DIR)/eco_unfilled.odb $(TOP_DIR)/eco.drc.rpt flow/top/route_fix.tcl flow/top/fill.tcl
TOP_ECO_ROUTED := $(TOP_DIR)/$(if $(filter 1,$(TOP_ECO_FIX)),eco_fix,eco).odb

# threshold swap on the ECO's routed database (flow/top/eco_vt.tcl), setup margin in ps
TOP_ECO_VT ?= 1
TOP_ECO_VT_MARGIN ?= 5
TOP_ECO_VT_INPUTS := $(TOP_ECO_ROUTED) $(TOP_VIEWS) $(TOP_FAST_VIEWS) flow/top/corners.tcl flow/top/extract.tcl \
  flow/top/eco_vt.tcl flow/top/names.tcl flow/top/crayfish_sb.sdc

# Threshold swaps chosen on flat timing (flow/top/eco_flat.tcl), listed by make flat-budget-swaps or
# make flat-vt-swaps. The committed list names cells of the build that it was chosen on: seven
# repeaters of the chain from u_rx_beat to u_channel_0's link inputs, where the build of the sixth
# run of record "make signoff from a clean checkout" used 842.3 ps of the 820 ps budget outside the
# partition (799.7 ps with the swaps, in flat timing). The list of the build of commit 65df67a,
# chosen on slack by make flat-vt-swaps, stays as flow/top/eco_flat_swaps_65df67a.txt.
TOP_ECO_FLAT ?= 1
TOP_ECO_FLAT_SWAPS ?= flow/top/eco_flat_swaps.txt
TOP_ECO_FLAT_INPUTS := $(TOP_DIR)/eco_vt.odb $(TOP_ECO_FLAT_SWAPS) flow/top/eco_flat.tcl

# The final stage reads the ECO's database only with TOP_ECO = 1. Its first full run was stopped
# with the router's third round at 11,723 violations, up from 2,060 (record "Top, third pass").
# On the reset copies build the ECO delays the PHY's clock and repairs setup on 51 cells, and
# routes clean (record "Top ECO on the PHY clock"), so it is on.
TOP_ECO ?= 1
TOP_FINAL_SOURCE := $(if $(filter 1,$(TOP_ECO)),$(if $(filter 1,$(TOP_ECO_VT)),$(TOP_DIR)/$(if $(filter 1,$(TOP_ECO_FLAT)),eco_flat,eco_vt).odb,$(TOP_ECO_ROUTED)),$(if $(filter 1,$(TOP_ROUTE_FIX)),$(TOP_DIR)/route_fix.odb,$(TOP_DIR)/route.odb))
TOP_FINAL_INPUTS := $(TOP_FINAL_SOURCE) $(TOP_VIEWS) $(TOP_FAST_VIEWS) flow/top/corners.tcl flow/top/final.tcl flow/top/names.tcl \
  flow/top/crayfish_sb.sdc flow/top/scan_ports_func.sdc
TOP_GDS_INPUTS := $(TOP_DIR)/final.odb flow/top/gds.py $(wildcard $(PARTITION_GDS))

$(TOP_DIR)/stitch.stamp: $(call top_prerequisites,$(TOP_STITCH_INPUTS)) FORCE
	$(call top_stamp,$(TOP_STITCH_SETTINGS),$(TOP_STITCH_INPUTS))

$(TOP_DIR)/cts.stamp: $(call top_prerequisites,$(TOP_CTS_INPUTS)) FORCE
	$(call top_stamp,$(TOP_CTS_SETTINGS),$(TOP_CTS_INPUTS))

$(TOP_DIR)/route.stamp: $(call top_prerequisites,$(TOP_ROUTE_INPUTS)) FORCE
	$(call top_stamp,$(TOP_ROUTE_SETTINGS),$(TOP_ROUTE_INPUTS))

$(TOP_DIR)/route_fix.stamp: $(call top_prerequisites,$(TOP_ROUTE_FIX_INPUTS)) FORCE
	$(call top_stamp,TOP_ROUTE_FIX_ITERATIONS=$(TOP_ROUTE_FIX_ITERATIONS) TOP_ROUTE_FIX_PASSES=$(TOP_ROUTE_FIX_PASSES) TOP_ROUTE_FIX_REACH=$(TOP_ROUTE_FIX_REACH),$(TOP_ROUTE_FIX_INPUTS))

$(TOP_DIR)/eco.stamp: $(call top_prerequisites,$(TOP_ECO_INPUTS)) FORCE
	$(call top_stamp,$(TOP_ECO_SETTINGS),$(TOP_ECO_INPUTS))

$(TOP_DIR)/eco_fix.stamp: $(call top_prerequisites,$(TOP_ECO_FIX_INPUTS)) FORCE
	$(call top_stamp,TOP_ROUTE_FIX_ITERATIONS=$(TOP_ROUTE_FIX_ITERATIONS) TOP_ROUTE_FIX_PASSES=$(TOP_ROUTE_FIX_PASSES) TOP_ROUTE_FIX_REACH=$(TOP_ROUTE_FIX_REACH),$(TOP_ECO_FIX_INPUTS))

$(TOP_DIR)/eco_vt.stamp: $(call top_prerequisites,$(TOP_ECO_VT_INPUTS)) FORCE
	$(call top_stamp,$(TOP_SETTINGS) TOP_ECO_VT_MARGIN=$(TOP_ECO_VT_MARGIN) TOP_LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT),$(TOP_ECO_VT_INPUTS))

$(TOP_DIR)/eco_flat.stamp: $(call top_prerequisites,$(TOP_ECO_FLAT_INPUTS)) FORCE
	$(call top_stamp,,$(TOP_ECO_FLAT_INPUTS))

$(TOP_DIR)/final.stamp: $(call top_prerequisites,$(TOP_FINAL_INPUTS)) FORCE
	$(call top_stamp,$(TOP_SETTINGS),$(TOP_FINAL_INPUTS))

$(TOP_DIR)/gds.stamp: $(call top_prerequisites,$(TOP_GDS_INPUTS)) FORCE
	$(call top_stamp,PARTITION_GDS=$(PARTITION_GDS),$(TOP_GDS_INPUTS))

$(TOP_DIR)/stitch.odb: $(TOP_DIR)/stitch.stamp $(call top_prerequisites,$(TOP_STITCH_INPUTS))
ifneq ($(TOP_SCAN_STITCH),)
	set -o pipefail; $(TOP_SCAN_CHAINS) STAGE_INPUT=$(TOP_DIR)/place.odb STAGE_OUTPUT=$@ \
	  openroad -python -no_init -no_splash -threads $(TOP_THREADS) -exit scripts/scan_stitch.py 2>&1 | tee $(TOP_DIR)/stitch.log
else
	cp $(TOP_DIR)/place.odb $@
endif
	test -s $@

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp $(call top_prerequisites,$(TOP_CTS_INPUTS))
	set -o pipefail; $(TOP_ENV) $(TOP_SCAN_CHAINS) PARTITION_CLOCK_LATENCY=$(PARTITION_CLOCK_LATENCY) TOP_MESH_HOLD_MARGIN=$(TOP_MESH_HOLD_MARGIN) \
	  TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) TOP_SCAN_HOLD_MARGIN=$(TOP_SCAN_HOLD_MARGIN) TOP_TRUNK_IN_STRIP=$(TOP_TRUNK_IN_STRIP) TOP_SINKS_ON_LEAVES=$(TOP_SINKS_ON_LEAVES) \
	  STAGE_INPUT=$(TOP_DIR)/stitch.odb STAGE_OUTPUT=$@ openroad -no_splash -exit flow/top/cts.tcl 2>&1 | tee $(TOP_DIR)/cts.log
	test -s $@

# Detailed routing takes most of the stage: run make in the background and follow route.log.
$(TOP_DIR)/route.odb: $(TOP_DIR)/route.stamp $(call top_prerequisites,$(TOP_ROUTE_INPUTS))
	STAGE_INPUT=$(TOP_DIR)/cts.odb STAGE_OUTPUT=$(TOP_DIR)/route_input.def \
	  openroad -no_splash -threads $(TOP_THREADS) -exit flow/top/route_def.tcl >$(TOP_DIR)/route_def.log 2>&1
	set -o pipefail; $(TOP_ENV) $(TOP_ROUTE_SETTINGS) \
	  STAGE_INPUT=$(TOP_DIR)/route_input.def STAGE_OUTPUT=$@ openroad -no_splash -exit flow/top/route.tcl >$(TOP_DIR)/route.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/route.log; exit 1; }
	test -s $@

# The route stage writes its database before filling too, and the ECO starts from that one.
$(TOP_DIR)/route_unfilled.odb: $(TOP_DIR)/route.odb ;
$(TOP_DIR)/route.drc.rpt: $(TOP_DIR)/route.odb ;
$(TOP_DIR)/route_fix_unfilled.odb: $(TOP_DIR)/route_fix.odb ;

$(TOP_DIR)/route_fix.odb: $(TOP_DIR)/route_fix.stamp $(call top_prerequisites,$(TOP_ROUTE_FIX_INPUTS))
	set -o pipefail; TOP_THREADS=$(TOP_THREADS) TOP_ROUTE_FIX_ITERATIONS=$(TOP_ROUTE_FIX_ITERATIONS) TOP_ROUTE_FIX_PASSES=$(TOP_ROUTE_FIX_PASSES) TOP_ROUTE_FIX_REACH=$(TOP_ROUTE_FIX_REACH) \
	  ROUTE_DRC=$(TOP_DIR)/route.drc.rpt STAGE_INPUT=$(TOP_DIR)/route_unfilled.odb STAGE_OUTPUT=$@ \
	  openroad -no_splash -exit flow/top/route_fix.tcl >$(TOP_DIR)/route_fix.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/route_fix.log; exit 1; }
	test -s $@

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.stamp $(call top_prerequisites,$(TOP_ECO_INPUTS))
	$(TOP_ENV) STAGE_INPUT=$(TOP_ECO_SOURCE) STAGE_DB=$(TOP_DIR)/eco_input.odb STAGE_OUTPUT=$(TOP_DIR)/eco_input.spef \
	  openroad -no_splash -exit flow/top/extract.tcl >$(TOP_DIR)/extract.log 2>&1 || { tail -20 $(TOP_DIR)/extract.log; exit 1; }
	set -o pipefail; $(TOP_ENV) $(TOP_ECO_SETTINGS) ECO_SPEF=$(TOP_DIR)/eco_input.spef \
	  STAGE_INPUT=$(TOP_DIR)/eco_input.odb STAGE_OUTPUT=$@ openroad -no_splash -exit flow/top/eco.tcl >$(TOP_DIR)/eco.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/eco.log; exit 1; }
	test -s $@

$(TOP_DIR)/eco_unfilled.odb: $(TOP_DIR)/eco.odb ;
$(TOP_DIR)/eco.drc.rpt: $(TOP_DIR)/eco.odb ;

$(TOP_DIR)/eco_fix.odb: $(TOP_DIR)/eco_fix.stamp $(call top_prerequisites,$(TOP_ECO_FIX_INPUTS))
	set -o pipefail; TOP_THREADS=$(TOP_THREADS) TOP_ROUTE_FIX_ITERATIONS=$(TOP_ROUTE_FIX_ITERATIONS) TOP_ROUTE_FIX_PASSES=$(TOP_ROUTE_FIX_PASSES) TOP_ROUTE_FIX_REACH=$(TOP_ROUTE_FIX_REACH) \
	  ROUTE_DRC=$(TOP_DIR)/eco.drc.rpt STAGE_INPUT=$(TOP_DIR)/eco_unfilled.odb STAGE_OUTPUT=$@ \
	  openroad -no_splash -exit flow/top/route_fix.tcl >$(TOP_DIR)/eco_fix.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/eco_fix.log; exit 1; }
	test -s $@

$(TOP_DIR)/eco_vt.odb: $(TOP_DIR)/eco_vt.stamp $(call top_prerequisites,$(TOP_ECO_VT_INPUTS))
	$(TOP_ENV) STAGE_INPUT=$(TOP_ECO_ROUTED) STAGE_DB=$(TOP_DIR)/eco_vt_input.odb STAGE_OUTPUT=$(TOP_DIR)/eco_vt_input.spef \
	  openroad -no_splash -exit flow/top/extract.tcl >$(TOP_DIR)/eco_vt_extract.log 2>&1 || { tail -20 $(TOP_DIR)/eco_vt_extract.log; exit 1; }
	set -o pipefail; $(TOP_ENV) TOP_ECO_VT_MARGIN=$(TOP_ECO_VT_MARGIN) TOP_LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT) ECO_SPEF=$(TOP_DIR)/eco_vt_input.spef \
	  STAGE_INPUT=$(TOP_DIR)/eco_vt_input.odb STAGE_OUTPUT=$@ openroad -no_splash -exit flow/top/eco_vt.tcl >$(TOP_DIR)/eco_vt.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/eco_vt.log; exit 1; }
	test -s $@

$(TOP_DIR)/eco_flat.odb: $(TOP_DIR)/eco_flat.stamp $(call top_prerequisites,$(TOP_ECO_FLAT_INPUTS))
	set -o pipefail; ECO_FLAT_SWAPS=$(TOP_ECO_FLAT_SWAPS) STAGE_INPUT=$(TOP_DIR)/eco_vt.odb STAGE_OUTPUT=$@ \
	  openroad -no_splash -threads $(TOP_THREADS) -exit flow/top/eco_flat.tcl >$(TOP_DIR)/eco_flat.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/eco_flat.log; exit 1; }
	test -s $@

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.stamp $(call top_prerequisites,$(TOP_FINAL_INPUTS))
	set -o pipefail; $(TOP_ENV) STAGE_INPUT=$(TOP_FINAL_SOURCE) STAGE_OUTPUT=$@ \
	  openroad -no_splash -exit flow/top/final.tcl 2>&1 | tee $(TOP_DIR)/final.log
	test -s $@

# GDS from the final DEF with the kit's cells and the routed partitions. The PHY is a black box
# with no layout of its own.
$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.stamp $(call top_prerequisites,$(TOP_GDS_INPUTS))
	PARTITION_GDS=$(PARTITION_GDS) $(PYTHON_EXE) flow/top/gds.py $(TOP_DIR)/final.def $@ 2>&1 | tee $(TOP_DIR)/gds.log
	test -s $@

# layout pictures for the run records, drawn with the klayout module
PYTHON_EXE ?= python3
TOP_PICTURE_INPUTS := $(TOP_DIR)/place.odb flow/top/shapes.tcl flow/top/picture.py

$(TOP_DIR)/picture.stamp: $(call top_prerequisites,$(TOP_PICTURE_INPUTS)) FORCE
	$(call top_stamp,,$(TOP_PICTURE_INPUTS))

runs/top_place.png: $(TOP_DIR)/picture.stamp $(TOP_PICTURE_INPUTS)
	STAGE_INPUT=$(TOP_DIR)/place.odb STAGE_OUTPUT=$(TOP_DIR)/place.shapes openroad -no_init -no_splash -exit flow/top/shapes.tcl
	$(PYTHON_EXE) flow/top/picture.py $(TOP_DIR)/place.shapes $@

runs/top_route.png: $(TOP_DIR)/final.gds flow/top/picture.py
	$(PYTHON_EXE) flow/top/picture.py $< $@

top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-ir: $(TOP_DIR)/ir.rpt
top-place: $(TOP_DIR)/place.odb
top-stitch: $(TOP_DIR)/stitch.odb
top-cts: $(TOP_DIR)/cts.odb
top-route: $(TOP_DIR)/route.odb
top-route-fix: $(TOP_DIR)/route_fix.odb
top-eco: $(TOP_DIR)/eco.odb
top-eco-fix: $(TOP_DIR)/eco_fix.odb
top-eco-vt: $(TOP_DIR)/eco_vt.odb
top-eco-flat: $(TOP_DIR)/eco_flat.odb
top-final: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds
top-picture: runs/top_route.png

.PHONY: top-floorplan top-pdn top-ir top-place top-stitch top-cts top-route top-route-fix top-eco top-eco-fix top-eco-vt top-eco-flat top-final top-picture

FORCE:

# Partition clock pins and mesh-input hold of a tree database, on placement or global routes
PROBE_DIR ?= $(TOP_DIR)
PROBE_WIRES ?= global
top-clock-probe:
	test -s $(PROBE_DIR)/cts.odb
	test -s $(PROBE_DIR)/route_input.def || STAGE_INPUT=$(PROBE_DIR)/cts.odb STAGE_OUTPUT=$(PROBE_DIR)/route_input.def \
	  openroad -no_splash -threads $(TOP_THREADS) -exit flow/top/route_def.tcl >$(PROBE_DIR)/route_def.log 2>&1
	set -o pipefail; $(TOP_ENV) PROBE_DEF=$(PROBE_DIR)/route_input.def PROBE_WIRES=$(PROBE_WIRES) \
	  openroad -no_splash -exit scripts/partition_clock_probe.tcl 2>&1 | tee $(PROBE_DIR)/clock_probe_$(PROBE_WIRES).log
	grep -c '^probe: u_channel_' $(PROBE_DIR)/clock_probe_$(PROBE_WIRES).log | grep -qx 8
.PHONY: top-clock-probe
