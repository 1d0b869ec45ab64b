# Hand-off views for chip integration, collected in build/handoff with a manifest
#   make handoff          every view below and build/handoff/MANIFEST.txt
#   make handoff-gds, handoff-lef, handoff-lib, handoff-netlist, handoff-spef, handoff-sdc
#   make handoff-check-bad  the views check on views with known faults, which it must refuse

HANDOFF := $(BUILD)/handoff
HANDOFF_TOP_ODB ?= $(BUILD)/top/final.odb
HANDOFF_TOP_SPEF_DIR ?= $(SB_FULL)/parasitics
HANDOFF_THREADS ?= 3
HANDOFF_PARTS := gds lef lib netlist spef sdc
lower = $(shell echo $(1) | tr A-Z a-z)
upper = $(shell echo $(1) | tr a-z A-Z)

# $(call handoff_copy,kind,source,name[,origin]): copies one file and notes where it came from,
# the source path unless an origin is given (which must hold no comma or quote)
define handoff_copy
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/sources
	cp $(2) $(HANDOFF)/$(1)/$(3)
	printf '%s\t%s\n' $(1)/$(3) '$(or $(4),$(2))' >>$(HANDOFF)/sources/$(1).tsv

endef

handoff_start = @mkdir -p $(HANDOFF)/sources && rm -rf $(HANDOFF)/$(1) && rm -f $(HANDOFF)/sources/$(1).tsv

# flow/top/gds.py already merges the routed partitions into the top's GDS and keeps d2d_phy as
# an empty cell of the macro's name for the chip team to fill, so the file goes as the top wrote it.
handoff-gds:
	$(call handoff_start,gds)
	$(call handoff_copy,gds,$(BUILD)/top/final.gds,crayfish_sb.gds,$(BUILD)/top/final.gds (flow/top/gds.py with $(PARTITION_GDS) merged and d2d_phy an empty reference cell))
	$(call handoff_copy,gds,$(PARTITION_GDS),crayfish_channel.gds)

# Block views
# The top's Liberty comes from sign-off's netlist and parasitics of the routed database, the
# inputs of the flat timing run, one corner a session. Its abstract LEF and supply straps come
# from the database. Other areas' variables are set after this file is read, so they are used in
# recipes only. The build's files are read as they stand, since naming them as prerequisites
# would let make rerun the top's stages: a stamp reruns a view when any input's content changes.
HANDOFF_VIEWS := $(HANDOFF)/views
HANDOFF_TOP_NETLIST ?= $(SB_FULL)/layout/final.v
HANDOFF_LIB_INPUTS = $(HANDOFF_TOP_NETLIST) $(HANDOFF_TOP_SPEF_DIR)/SS.spef $(HANDOFF_TOP_SPEF_DIR)/TT.spef \
  $(HANDOFF_TOP_SPEF_DIR)/FF.spef $(PARTITION_LIB_SS) $(PARTITION_LIB_TT) $(PARTITION_LIB_FF) \
  views/d2d_phy_ss.lib views/d2d_phy_tt.lib views/d2d_phy_ff.lib \
  flow/top/abstract.tcl flow/top/crayfish_sb.sdc flow/top/scan_ports_func.sdc
HANDOFF_LEF_INPUTS = $(HANDOFF_TOP_ODB) flow/top/abstract_lef.tcl

$(HANDOFF_VIEWS)/lib.stamp: FORCE
	$(call top_stamp,HANDOFF_TOP_NETLIST=$(HANDOFF_TOP_NETLIST) HANDOFF_TOP_SPEF_DIR=$(HANDOFF_TOP_SPEF_DIR),$(HANDOFF_LIB_INPUTS))

$(HANDOFF_VIEWS)/lef.stamp: FORCE
	$(call top_stamp,HANDOFF_TOP_ODB=$(HANDOFF_TOP_ODB),$(HANDOFF_LEF_INPUTS))

# $(call handoff_view,corner,CORNER)
define handoff_view
$(HANDOFF_VIEWS)/crayfish_sb_$(1).lib: $(HANDOFF_VIEWS)/lib.stamp
	CORNER=$(2) ABSTRACT_NETLIST=$$(HANDOFF_TOP_NETLIST) ABSTRACT_SPEF=$$(HANDOFF_TOP_SPEF_DIR)/$(2).spef \
	  PARTITION_LIB=$$(PARTITION_LIB_$(2)) ABSTRACT_DIR=$(HANDOFF_VIEWS) \
	  sta -no_splash -threads $(HANDOFF_THREADS) -exit flow/top/abstract.tcl >$(HANDOFF_VIEWS)/abstract_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_VIEWS)/abstract_$(1).log; exit 1; }
	grep '^abstract: crayfish_sb_$(1) written, 0 loaded drivers without parasitics' $(HANDOFF_VIEWS)/abstract_$(1).log

endef
$(eval $(call handoff_view,ss,SS))
$(eval $(call handoff_view,tt,TT))
$(eval $(call handoff_view,ff,FF))

# The sessions run one after another even under make -j, since the top's database alone takes
# several GB on a machine shared with place-and-route runs.
$(HANDOFF_VIEWS)/crayfish_sb_tt.lib: | $(HANDOFF_VIEWS)/crayfish_sb_ss.lib
$(HANDOFF_VIEWS)/crayfish_sb_ff.lib: | $(HANDOFF_VIEWS)/crayfish_sb_tt.lib

$(HANDOFF_VIEWS)/supply_straps.tsv: $(HANDOFF_VIEWS)/lef.stamp | $(HANDOFF_VIEWS)/crayfish_sb_ff.lib
	STAGE_INPUT=$(HANDOFF_TOP_ODB) ABSTRACT_DIR=$(HANDOFF_VIEWS) \
	  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/top/abstract_lef.tcl \
	  >$(HANDOFF_VIEWS)/abstract_lef.log 2>&1 || { tail -20 $(HANDOFF_VIEWS)/abstract_lef.log; exit 1; }
	grep '^abstract_lef: written' $(HANDOFF_VIEWS)/abstract_lef.log

$(HANDOFF_VIEWS)/crayfish_sb.lef: $(HANDOFF_VIEWS)/supply_straps.tsv scripts/abstract_supply_pins.py
	python3 scripts/abstract_supply_pins.py $(HANDOFF_VIEWS)/crayfish_sb_whole.lef $< $@

# The partition's and the PHY's abstracts go as the top read them.
handoff-lef: $(HANDOFF_VIEWS)/crayfish_sb.lef
	$(call handoff_start,lef)
	$(call handoff_copy,lef,$<,crayfish_sb.lef,write_abstract_lef of $(HANDOFF_TOP_ODB) with its M8 and M9 supply straps as pins (scripts/abstract_supply_pins.py))
	$(call handoff_copy,lef,$(PARTITION_LEF),crayfish_channel.lef)
	$(call handoff_copy,lef,views/d2d_phy.lef,d2d_phy.lef)

handoff-lib: $(foreach corner,ss tt ff,$(HANDOFF_VIEWS)/crayfish_sb_$(corner).lib)
	$(call handoff_start,lib)
	$(foreach corner,SS TT FF,$(call handoff_copy,lib,$(HANDOFF_VIEWS)/crayfish_sb_$(call lower,$(corner)).lib,crayfish_sb_$(call lower,$(corner)).lib,write_timing_model of $(HANDOFF_TOP_NETLIST) with $(HANDOFF_TOP_SPEF_DIR)/$(corner).spef in mode func without port drivers and with clock tree paths through the partition trees))
	$(foreach corner,SS TT FF,$(call handoff_copy,lib,$(PARTITION_LIB_$(corner)),crayfish_channel_$(call lower,$(corner)).lib))
	$(foreach corner,ss tt ff,$(call handoff_copy,lib,views/d2d_phy_$(corner).lib,d2d_phy_$(corner).lib))

# Each level's netlist as sign-off exported it from the final database, whose names its SPEF uses
handoff-netlist:
	$(call handoff_start,netlist)
	$(call handoff_copy,netlist,$(HANDOFF_TOP_NETLIST),crayfish_sb.v,$(HANDOFF_TOP_NETLIST) (sign-off export of $(HANDOFF_TOP_ODB)))
	$(call handoff_copy,netlist,$(CHANNEL_FULL)/layout/final.v,crayfish_channel.v,$(CHANNEL_FULL)/layout/final.v (sign-off export of $(BUILD)/partition/final.odb))

# SPEF as sign-off extracted it, one file a corner and level
handoff-spef:
	$(call handoff_start,spef)
	$(foreach corner,SS TT FF,$(call handoff_copy,spef,$(HANDOFF_TOP_SPEF_DIR)/$(corner).spef,crayfish_sb_$(corner).spef))
	$(foreach corner,SS TT FF,$(call handoff_copy,spef,$(CHANNEL_FULL)/parasitics/$(corner).spef,crayfish_channel_$(corner).spef))

# The func mode is crayfish_sb.sdc and scan_ports_func.sdc, the shift mode crayfish_sb.sdc alone,
# with MODE set. The SDCs source the sign-off command's helper for port delays against the mean
# clock arrival, so the constraints of each mode are also given as the flat run resolved them.
handoff-sdc:
	$(call handoff_start,sdc)
	$(call handoff_copy,sdc,flow/top/crayfish_sb.sdc,crayfish_sb.sdc)
	$(call handoff_copy,sdc,flow/top/scan_ports_func.sdc,scan_ports_func.sdc)
	$(call handoff_copy,sdc,flow/crayfish_channel.sdc,crayfish_channel.sdc)
	$(foreach mode,func shift,$(call handoff_copy,sdc,$(FLAT_DIR)/$(mode)_SS/constraints.sdc,crayfish_sb_flat_$(mode)_SS.sdc))

# The views against each other and against the flat runs of the routed block, in check.txt
handoff_check = $(PYTHON_EXE) scripts/handoff_check.py --lef $(HANDOFF)/lef/crayfish_sb.lef \
  --gds $(HANDOFF)/gds/crayfish_sb.gds --netlist $(HANDOFF)/netlist/crayfish_sb.v --bumps flow/top/bumps.tcl \
  --flat $(FLAT_DIR) $(foreach corner,SS TT FF,--lib $(corner)=$(HANDOFF)/lib/crayfish_sb_$(call lower,$(corner)).lib)

# Signed off means SIGNOFF PASS at both levels and every part of the last make signoff passed.
handoff: $(HANDOFF_PARTS:%=handoff-%)
	@{ \
	  signed=no; reason="no passing make signoff yet"; \
	  if grep -q '"verdict": "PASS"' $(CHANNEL_FULL)/report.json 2>/dev/null \
	    && grep -q '"verdict": "PASS"' $(SB_FULL)/report.json 2>/dev/null \
	    && grep -q ' 0 failed, ' $(SIGNOFF_SUMMARY) 2>/dev/null; then signed=yes; reason="make signoff passed"; fi; \
	  echo "Crayfish-SB hand-off, commit $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain)" || echo ', with uncommitted changes')"; \
	  echo "signed off: $$signed ($$reason)"; \
	  echo; \
	  printf '%-40s %-10s %-64s %s\n' file "signed off" sha256 source; \
	  for part in $(HANDOFF_PARTS); do \
	    while IFS=$$'\t' read -r file source; do \
	      printf '%-40s %-10s %-64s %s\n' $$file $$signed $$(sha256sum $(HANDOFF)/$$file | cut -d' ' -f1) "$$source"; \
	    done <$(HANDOFF)/sources/$$part.tsv; \
	  done; \
	} >$(HANDOFF)/MANIFEST.txt
	@cat $(HANDOFF)/MANIFEST.txt
	set -o pipefail; $(handoff_check) | tee $(HANDOFF)/check.txt
	@{ echo; echo "scripts/handoff_check.py (check.txt): $$(tail -n 1 $(HANDOFF)/check.txt)"; } >>$(HANDOFF)/MANIFEST.txt

.PHONY: handoff $(HANDOFF_PARTS:%=handoff-%)

# Bad case
# The check must fail on views with six known faults (tests/cases/handoff_bad.py), naming each.
HANDOFF_BAD ?= $(TEST_DIR)/handoff_bad
handoff-check-bad:
	@mkdir -p $(HANDOFF_BAD)
	$(PYTHON_EXE) tests/cases/handoff_bad.py $(HANDOFF_BAD)/views >$(HANDOFF_BAD)/views.log 2>&1
	! $(PYTHON_EXE) scripts/handoff_check.py --lef $(HANDOFF_BAD)/views/crayfish_sb.lef --gds $(HANDOFF_BAD)/views/crayfish_sb.gds \
	  --netlist $(HANDOFF_BAD)/views/crayfish_sb.v --bumps $(HANDOFF_BAD)/views/bumps.tcl --flat $(HANDOFF_BAD)/views/flat \
	  $(foreach corner,ss tt ff,--lib $(call upper,$(corner))=$(HANDOFF_BAD)/views/crayfish_sb_$(corner).lib) \
	  >$(HANDOFF_BAD)/check.log 2>&1
	grep "^FAIL" $(HANDOFF_BAD)/check.log
	grep -q "^FAIL outline: LEF 120.000 x 80.000 um, GDS top cell box 0.000 0.000 120.000 80.500" $(HANDOFF_BAD)/check.log
	grep -q "^FAIL LEF pins against the netlist: .* 1 missing \['mesh_out_valid\[7\]'\]" $(HANDOFF_BAD)/check.log
	grep -q "^FAIL bump plan: .* 1 not: \['VSS at 90 40 over 0 of 1'\]" $(HANDOFF_BAD)/check.log
	grep -q "^FAIL Liberty FF .*: cannot read or parse" $(HANDOFF_BAD)/check.log
	grep -q "^FAIL corner order: clk insertion SS 510.8 > TT 510.8 ps" $(HANDOFF_BAD)/check.log
	grep -q "^FAIL SS mesh input setup: .* within 30.0 ps" $(HANDOFF_BAD)/check.log
	grep -q "^handoff_check: FAIL" $(HANDOFF_BAD)/check.log
	@echo "handoff-check-bad: 6 of 6 faults named"

.PHONY: handoff-check-bad
