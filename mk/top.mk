# crayfish_sb physical flow: floorplan, power grid, drop estimate, placement
#   make top-place      build/top/place.odb and its timing report
#   make top-ir         static drop estimate on build/top/pdn.odb
#   make top-picture    runs/top_place.png from the placed database

TOP_DIR := $(BUILD)/top
TOP_THREADS ?= 4
TOP_IR_NETS ?= VDD VSS
PARTITION_LEF ?= $(BUILD)/partition/abstract/crayfish_channel.lef
PARTITION_LIB_SS ?= $(BUILD)/partition/abstract/crayfish_channel_ss.lib
PARTITION_LIB_TT ?= $(BUILD)/partition/abstract/crayfish_channel_tt.lib
TOP_VIEWS := views/d2d_phy.lef views/d2d_phy_ss.lib $(PARTITION_LEF) $(PARTITION_LIB_SS)

# outline settings in um
TOP_CHANNEL ?= 10
TOP_BAND ?= 92
TOP_STRIP ?= 8
TOP_OUTLINE := TOP_CHANNEL=$(TOP_CHANNEL) TOP_BAND=$(TOP_BAND) TOP_STRIP=$(TOP_STRIP)

TOP_ENV := TOP_THREADS=$(TOP_THREADS) TOP_IR_NETS="$(TOP_IR_NETS)" PARTITION_LEF=$(PARTITION_LEF) \
  PARTITION_LIB_SS=$(PARTITION_LIB_SS) PARTITION_LIB_TT=$(PARTITION_LIB_TT) \
  TOP_NETLIST=$(TOP_DIR)/synth.v $(TOP_OUTLINE)

# A stage reruns when the hash of its inputs or settings changes, never on a date alone.
# $(call top_stamp,settings,files)
define top_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi
endef

TOP_FLOORPLAN_INPUTS := $(TOP_DIR)/synth.v $(TOP_VIEWS) flow/top/setup.tcl flow/top/floorplan.py mk/top.mk
TOP_PDN_INPUTS := $(TOP_DIR)/floorplan.odb $(TOP_VIEWS) flow/top/setup.tcl flow/top/pdn.tcl
TOP_IR_INPUTS := $(TOP_DIR)/pdn.odb $(TOP_VIEWS) views/d2d_phy_tt.lib $(PARTITION_LIB_TT) flow/top/setup.tcl flow/top/ir.tcl
TOP_PLACE_INPUTS := $(TOP_DIR)/pdn.odb $(TOP_VIEWS) flow/top/setup.tcl flow/top/place.tcl flow/top/crayfish_sb.sdc

$(TOP_DIR)/floorplan.stamp: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(call top_stamp,$(TOP_ENV),$(TOP_FLOORPLAN_INPUTS))

$(TOP_DIR)/pdn.stamp: $(TOP_PDN_INPUTS) FORCE
	$(call top_stamp,$(TOP_ENV),$(TOP_PDN_INPUTS))

$(TOP_DIR)/ir.stamp: $(TOP_IR_INPUTS) FORCE
	$(call top_stamp,$(TOP_ENV),$(TOP_IR_INPUTS))

$(TOP_DIR)/place.stamp: $(TOP_PLACE_INPUTS) FORCE
	$(call top_stamp,$(TOP_ENV),$(TOP_PLACE_INPUTS))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp $(TOP_FLOORPLAN_INPUTS)
	set -o pipefail; $(TOP_ENV) STAGE_OUTPUT=$@ openroad -python -no_splash -exit flow/top/floorplan.py 2>&1 | tee $(TOP_DIR)/floorplan.log
	test -s $@

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.stamp $(TOP_PDN_INPUTS)
	set -o pipefail; $(TOP_ENV) STAGE_INPUT=$(TOP_DIR)/floorplan.odb STAGE_OUTPUT=$@ openroad -no_splash -exit flow/top/pdn.tcl 2>&1 | tee $(TOP_DIR)/pdn.log
	test -s $@

$(TOP_DIR)/ir.rpt: $(TOP_DIR)/ir.stamp $(TOP_IR_INPUTS)
	set -o pipefail; $(TOP_ENV) STAGE_INPUT=$(TOP_DIR)/pdn.odb STAGE_OUTPUT=$@ openroad -no_splash -exit flow/top/ir.tcl 2>&1 | tee $(TOP_DIR)/ir.log
	test -s $@

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.stamp $(TOP_PLACE_INPUTS)
	set -o pipefail; $(TOP_ENV) STAGE_INPUT=$(TOP_DIR)/pdn.odb STAGE_OUTPUT=$@ openroad -no_splash -exit flow/top/place.tcl 2>&1 | tee $(TOP_DIR)/place.log
	test -s $@

# layout picture for the run records, drawn with the klayout module
PYTHON_EXE ?= python3
TOP_PICTURE_INPUTS := $(TOP_DIR)/place.odb flow/top/shapes.tcl flow/top/picture.py

$(TOP_DIR)/picture.stamp: $(TOP_PICTURE_INPUTS) FORCE
	$(call top_stamp,,$(TOP_PICTURE_INPUTS))

runs/top_place.png: $(TOP_DIR)/picture.stamp $(TOP_PICTURE_INPUTS)
	STAGE_INPUT=$(TOP_DIR)/place.odb STAGE_OUTPUT=$(TOP_DIR)/place.shapes openroad -no_init -no_splash -exit flow/top/shapes.tcl
	$(PYTHON_EXE) flow/top/picture.py $(TOP_DIR)/place.shapes $@

top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-ir: $(TOP_DIR)/ir.rpt
top-place: $(TOP_DIR)/place.odb
top-picture: runs/top_place.png

.PHONY: top-floorplan top-pdn top-ir top-place top-picture

FORCE:
