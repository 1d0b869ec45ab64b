# Channel partition physical flow: each stage reads the previous database
#   make partition-place        synthesis through timing-driven placement
#   make partition-report       slow-corner timing, utilization and congestion of the placed partition
#   make partition-cts          scan stitching slot, clock tree and repair at the slow and fast corners
#   make partition-route        global route and the last repair, antenna repair, fill, detailed
#                               route, and a check on extracted parasitics
#   make partition-final        final database, netlists, GDS and the routed report
#   make partition-abstract     LEF and Liberty at each corner of the routed partition for the top
#   make partition-picture      layout pictures of the placed and the routed partition in runs/

PARTITION := $(BUILD)/partition
export FLOW_THREADS ?= 6
OPENROAD := openroad -no_init -threads $(FLOW_THREADS) -exit
OPENROAD_PYTHON := openroad -python -threads $(FLOW_THREADS) -exit

# floorplan
export PARTITION_UTILIZATION := 0.54
export PARTITION_GROWTH := 1.20
# The frozen outline of the specification ("RTL freeze"): 101.142 x 127.440 um, 54% of its free
# core in routed standard cells. The die height follows from the SRAM columns as before.
export PARTITION_DIE_WIDTH := 101.142
export MACRO_HALO := 2.0
export CORE_MARGIN := 1.08
export PIN_STRIP := 6.0
export PLATFORM_DIR

# M5 straps, which pins keep clear of
export STRAP_M5_OFFSET := 0.300
export STRAP_M5_PITCH := 5.4
export STRAP_M5_WIDTH := 0.12
export STRAP_M5_SPACING := 0.072

# placement
export PLACE_DENSITY := 0.62
export PARTITION_SDC ?= flow/crayfish_channel.sdc

# clock tree and repair
export CTS_HOLD_MARGIN := 8
# An SRAM's clock twin may lead the registers' mean clock arrival by this much at most, in ps
# (flow/partition/cts.tcl). The registers span about 55 ps, and the specification allows 100 ps of
# skew across both levels, so a lead of 40 ps keeps the partition's spread near 80 ps.
export SRAM_CLOCK_LEAD := 40

# routing
export ROUTE_LAYER_ADJUSTMENT := 0.10
export ROUTE_SETUP_MARGIN := 10
export GROUTE_SETUP_MARGIN := 40

floorplan_settings := $(PARTITION_UTILIZATION) $(PARTITION_GROWTH) $(PARTITION_DIE_WIDTH) $(MACRO_HALO) $(CORE_MARGIN) $(PIN_STRIP)
strap_settings := $(STRAP_M5_OFFSET) $(STRAP_M5_PITCH) $(STRAP_M5_WIDTH) $(STRAP_M5_SPACING)

# $(call stage,name,previous output,settings,scripts,command)
# Stages write their reports under $(PARTITION)/reports, which a clean checkout lacks. The output
# is touched before it is moved in place: a stage that passes its input on as a copy (the repair
# after routing) keeps the input's date, older than the stamp, and make would run it again.
define stage
$(PARTITION)/$(1).odb.stamp: $(2) FORCE
	$$(call stamp,$(3),$(2) $(4) flow/partition/setup.tcl)

$(PARTITION)/$(1).odb: $(PARTITION)/$(1).odb.stamp $(2)
	mkdir -p $(PARTITION)/reports
	STAGE_INPUT=$(2) STAGE_OUTPUT=$$@.tmp $(5) >$(PARTITION)/$(1).log 2>&1 \
	  || { tail -20 $(PARTITION)/$(1).log; exit 1; }
	! grep -E "STA-036[0-9].* not found" $(PARTITION)/$(1).log
	touch $$@.tmp
	mv $$@.tmp $$@
endef

$(eval $(call stage,synth,$(PARTITION)/synth.v,,flow/partition/synth.tcl,\
  $(OPENROAD) flow/partition/synth.tcl))
$(eval $(call stage,floorplan,$(PARTITION)/synth.odb,$(floorplan_settings) $(strap_settings),\
  scripts/partition_floorplan.py,$(OPENROAD_PYTHON) scripts/partition_floorplan.py))
$(eval $(call stage,pdn,$(PARTITION)/floorplan.odb,$(strap_settings),flow/partition/pdn.tcl,\
  $(OPENROAD) flow/partition/pdn.tcl))
$(eval $(call stage,scan,$(PARTITION)/pdn.odb,,scripts/scan_swap.py,\
  $(OPENROAD_PYTHON) scripts/scan_swap.py))
$(eval $(call stage,place,$(PARTITION)/scan.odb,$(PLACE_DENSITY),\
  flow/partition/place.tcl $(PARTITION_SDC),$(OPENROAD) flow/partition/place.tcl))

# Scan chains by location. Until scripts/scan_stitch.py lands, the stage passes the placed
# database on, and its stamp changes when the script appears.
scan_stitch := $(wildcard scripts/scan_stitch.py)
$(eval $(call stage,stitch,$(PARTITION)/place.odb,$(if $(scan_stitch),4 0,copy),$(scan_stitch),\
  $(if $(scan_stitch),SCAN_CHAINS=4 SCAN_FIRST_PORT=0 $(OPENROAD_PYTHON) scripts/scan_stitch.py,\
  cp $(PARTITION)/place.odb $(PARTITION)/stitch.odb.tmp)))
$(eval $(call stage,cts,$(PARTITION)/stitch.odb,$(CTS_HOLD_MARGIN) $(SRAM_CLOCK_LEAD) 4 0,\
  flow/partition/cts.tcl flow/partition/corners.tcl flow/scan_leaves.tcl $(PARTITION_SDC),\
  SCAN_CHAINS=4 SCAN_FIRST_PORT=0 $(OPENROAD) flow/partition/cts.tcl))
$(eval $(call stage,groute,$(PARTITION)/cts.odb,$(ROUTE_LAYER_ADJUSTMENT) $(GROUTE_SETUP_MARGIN) $(CTS_HOLD_MARGIN),\
  flow/partition/groute.tcl flow/partition/corners.tcl $(PARTITION_SDC),$(OPENROAD) flow/partition/groute.tcl))
$(eval $(call stage,route,$(PARTITION)/groute.odb,,flow/partition/route.tcl,$(OPENROAD) flow/partition/route.tcl))
$(eval $(call stage,repair,$(PARTITION)/route.odb,$(ROUTE_SETUP_MARGIN) $(CTS_HOLD_MARGIN),\
  flow/partition/extract.tcl flow/partition/route_repair.tcl flow/partition/reroute.tcl flow/partition/corners.tcl $(PARTITION_SDC),\
  sh -c '$(OPENROAD) flow/partition/extract.tcl && $(OPENROAD) flow/partition/route_repair.tcl'))
$(eval $(call stage,final,$(PARTITION)/repair.odb,,\
  flow/partition/final.tcl flow/partition/corners.tcl $(PARTITION_SDC),$(OPENROAD) flow/partition/final.tcl))

# GDS of the routed partition with the kit's cells
$(PARTITION)/final.gds.stamp: $(PARTITION)/final.odb FORCE
	$(call stamp,,$(PARTITION)/final.odb scripts/partition_gds.py)

$(PARTITION)/final.gds: $(PARTITION)/final.gds.stamp $(PARTITION)/final.odb
	$(PYTHON_EXE) scripts/partition_gds.py $(PARTITION)/final.def $@.tmp >$(PARTITION)/gds.log 2>&1 \
	  || { tail -20 $(PARTITION)/gds.log; exit 1; }
	mv $@.tmp $@

# routed figures with the specification's utilization
$(PARTITION)/reports/final_summary.txt: $(PARTITION)/final.odb scripts/partition_utilization.py
	cp $(PARTITION)/reports/final.txt $@.tmp
	$(OPENROAD_PYTHON) scripts/partition_utilization.py $< 2>/dev/null | grep -E '^[a-z0-9_]+ ' >>$@.tmp
	mv $@.tmp $@
	cat $@

# reports of the placed partition
$(PARTITION)/reports/summary.txt: $(PARTITION)/place.odb flow/partition/report.tcl scripts/partition_utilization.py
	STAGE_INPUT=$< REPORT_DIR=$(@D) $(OPENROAD) flow/partition/report.tcl >$(PARTITION)/report.log 2>&1 \
	  || { tail -20 $(PARTITION)/report.log; exit 1; }
	$(OPENROAD_PYTHON) scripts/partition_utilization.py $< 2>/dev/null | grep -E '^[a-z0-9_]+ ' >>$@
	grep -E 'Total|overflow' $(PARTITION)/report.log | tail -3 >>$@
	cat $@

# abstract for the top, one corner a session
ABSTRACT := $(PARTITION)/abstract

$(ABSTRACT)/crayfish_channel_%.lib: $(PARTITION)/final.odb flow/partition/abstract.tcl $(PARTITION_SDC)
	@mkdir -p $(@D)
	CORNER=$(shell echo $* | tr a-z A-Z) STAGE_INPUT=$< ABSTRACT_DIR=$(@D) $(OPENROAD) flow/partition/abstract.tcl \
	  >$(PARTITION)/abstract_$*.log 2>&1 || { tail -20 $(PARTITION)/abstract_$*.log; exit 1; }

$(ABSTRACT)/crayfish_channel_whole.lef: $(ABSTRACT)/crayfish_channel_ss.lib

# Supply pins in pieces of at most 5.4 um, so that the drop analyses at the top draw a partition's
# current along its M6 straps, not at one column of nodes at its centre (record "Top, fifth pass").
$(ABSTRACT)/crayfish_channel.lef: $(ABSTRACT)/crayfish_channel_whole.lef scripts/split_supply_pins.py
	python3 scripts/split_supply_pins.py $< $@

runs/partition_place.png: $(PARTITION)/place.odb scripts/partition_picture.py
	$(OPENROAD_PYTHON) scripts/partition_picture.py $< $(PARTITION)/picture.def >$(PARTITION)/picture.log 2>&1
	$(PYTHON_EXE) scripts/partition_picture.py --render $(PARTITION)/picture.def $@

runs/partition_route.png: $(PARTITION)/final.odb scripts/partition_picture.py
	$(OPENROAD_PYTHON) scripts/partition_picture.py $< $(PARTITION)/picture_route.def >$(PARTITION)/picture_route.log 2>&1
	$(PYTHON_EXE) scripts/partition_picture.py --render $(PARTITION)/picture_route.def $@

partition-synth: $(PARTITION)/synth.odb
partition-place: $(PARTITION)/place.odb
partition-cts: $(PARTITION)/cts.odb
partition-route: $(PARTITION)/repair.odb
partition-final: $(PARTITION)/final.odb $(PARTITION)/final.gds $(PARTITION)/reports/final_summary.txt
partition-report: $(PARTITION)/reports/summary.txt
partition-abstract: $(ABSTRACT)/crayfish_channel.lef $(ABSTRACT)/crayfish_channel_tt.lib $(ABSTRACT)/crayfish_channel_ff.lib
partition-picture: runs/partition_place.png runs/partition_route.png

.PHONY: partition-synth partition-place partition-cts partition-route partition-final partition-report \
  partition-abstract partition-picture
