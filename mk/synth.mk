# Synthesis of either level with flow/synth.tcl
#   make synth LEVEL=partition      build/partition/synth.v, hierarchy kept
#   make synth LEVEL=top            build/top/synth.v, partitions and PHY as black boxes
#   make synth-slots                trial counts at SLOTS = 32, 48 and 64

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM_DIR := $(PLATFORM_DIR)/lib/NLDM
LEVEL ?= partition
SYNTH_PERIOD_PS ?= 943
SYNTH_LIB_DIR := $(BUILD)/partition/lib
SYNTH_SLOTS := 32 48 64

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PARTITION_FILES ?= $(call design_files,designs/crayfish_channel.json)
TOP_FILES ?= $(call design_files,designs/crayfish_sb.json)

# Content stamp: rewritten only when the hash of its inputs or settings changes, so that make
# reruns a stage on a changed input and never on a touched one.
# $(call stamp,settings,files)
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi
endef

# slow corner Liberty, unpacked for Yosys
$(SYNTH_LIB_DIR)/.done:
	@mkdir -p $(@D)
	for vt in LVT RVT SLVT; do \
	  for group in INVBUF SIMPLE AO OA SEQ; do \
	    for file in $(NLDM_DIR)/asap7sc7p5t_$${group}_$${vt}_SS_*.lib*; do \
	      case $$file in \
	        *.gz) gzip -dc $$file >$(@D)/$$(basename $$file .gz) ;; \
	        *) cp $$file $(@D)/ ;; \
	      esac; \
	    done; \
	  done; \
	done
	cp $(NLDM_DIR)/fakeram7_64x256.lib $(NLDM_DIR)/fakeram7_128x64.lib $(@D)/
	touch $@

# $(1) output folder, $(2) top module, $(3) RTL files, $(4) black boxes, $(5) package
define synth_rules
$(1)/synth.stamp: FORCE
	$$(call stamp,$(2) [$(4)] $(SYNTH_PERIOD_PS),flow/synth.tcl mk/synth.mk $$(patsubst rtl/crayfish_pkg.sv,$(5),$(3)))

$(1)/synth.v: $(1)/synth.stamp $(SYNTH_LIB_DIR)/.done
	SYNTH_TOP=$(2) \
	SYNTH_FILES="$$(patsubst rtl/crayfish_pkg.sv,$(5),$(3))" \
	SYNTH_BLACKBOXES="$(4)" \
	SYNTH_NETLIST=$$@ \
	SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) \
	SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) \
	TMPDIR=/tmp yosys -q -l $(1)/synth.log -c flow/synth.tcl
endef

$(eval $(call synth_rules,$(BUILD)/partition,crayfish_channel,$(PARTITION_FILES),,rtl/crayfish_pkg.sv))
$(eval $(call synth_rules,$(BUILD)/top,crayfish_sb,$(TOP_FILES),crayfish_channel d2d_phy,rtl/crayfish_pkg.sv))

# trial packages differ from the committed one in SLOTS alone
$(foreach slots,$(SYNTH_SLOTS),$(eval $(call synth_rules,$(BUILD)/partition/slots_$(slots),crayfish_channel,$(PARTITION_FILES),,$(BUILD)/partition/slots_$(slots)/crayfish_pkg.sv)))

$(BUILD)/partition/slots_%/crayfish_pkg.sv: rtl/crayfish_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int SLOTS = )[0-9]+;/\1$*;/' $< >$@
	grep -q "SLOTS = $*;" $@

$(foreach slots,$(SYNTH_SLOTS),$(BUILD)/partition/slots_$(slots)/synth.stamp): $(BUILD)/partition/slots_%/synth.stamp: $(BUILD)/partition/slots_%/crayfish_pkg.sv

synth: $(BUILD)/$(LEVEL)/synth.v

synth-slots: $(foreach slots,$(SYNTH_SLOTS),$(BUILD)/partition/slots_$(slots)/synth.v)

FORCE:

.PHONY: synth synth-slots FORCE
