# Hand-off views for chip integration, collected in build/handoff with a manifest
#   make handoff          every view below and build/handoff/MANIFEST.txt
#   make handoff-gds, handoff-lef, handoff-lib, handoff-netlist, handoff-spef, handoff-sdc

HANDOFF := $(BUILD)/handoff
HANDOFF_TOP_ODB ?= $(BUILD)/top/final.odb
HANDOFF_PARTS := gds lef lib netlist spef sdc

# $(call handoff_copy,kind,source,name): copies one file and notes where it came from
define handoff_copy
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/sources
	cp $(2) $(HANDOFF)/$(1)/$(3)
	printf '%s\t%s\n' $(1)/$(3) $(2) >>$(HANDOFF)/sources/$(1).tsv

endef

handoff_start = @mkdir -p $(HANDOFF)/sources && rm -rf $(HANDOFF)/$(1) && rm -f $(HANDOFF)/sources/$(1).tsv

handoff-gds:
	$(call handoff_start,gds)
	$(call handoff_copy,gds,$(BUILD)/top/final.gds,crayfish_sb.gds)
	$(call handoff_copy,gds,$(BUILD)/partition/final.gds,crayfish_channel.gds)

# The top's abstract is written from its routed database. The partition's and the PHY's go as
# the top read them.
handoff-lef:
	$(call handoff_start,lef)
	@mkdir -p $(HANDOFF)/lef $(HANDOFF)/work
	test -f $(HANDOFF_TOP_ODB)
	printf '%s\n' 'read_db $(HANDOFF_TOP_ODB)' 'write_abstract_lef -bloat_occupied_layers $(HANDOFF)/lef/crayfish_sb.lef' \
	  >$(HANDOFF)/work/abstract.tcl
	openroad -no_init -no_splash -exit $(HANDOFF)/work/abstract.tcl >$(HANDOFF)/work/abstract.log 2>&1 \
	  || { tail -5 $(HANDOFF)/work/abstract.log; exit 1; }
	grep -q '^MACRO crayfish_sb' $(HANDOFF)/lef/crayfish_sb.lef
	printf '%s\t%s\n' lef/crayfish_sb.lef "write_abstract_lef of $(HANDOFF_TOP_ODB)" >>$(HANDOFF)/sources/lef.tsv
	$(call handoff_copy,lef,$(BUILD)/partition/abstract/crayfish_channel.lef,crayfish_channel.lef)
	$(call handoff_copy,lef,views/d2d_phy.lef,d2d_phy.lef)

handoff-lib:
	$(call handoff_start,lib)
	$(foreach corner,ss tt ff,$(call handoff_copy,lib,$(BUILD)/partition/abstract/crayfish_channel_$(corner).lib,crayfish_channel_$(corner).lib))
	$(foreach corner,ss tt ff,$(call handoff_copy,lib,views/d2d_phy_$(corner).lib,d2d_phy_$(corner).lib))

handoff-netlist:
	$(call handoff_start,netlist)
	$(call handoff_copy,netlist,$(BUILD)/top/final.v,crayfish_sb.v)
	$(call handoff_copy,netlist,$(BUILD)/partition/final.v,crayfish_channel.v)

# SPEF as sign-off extracted it, one file a corner and level
handoff-spef:
	$(call handoff_start,spef)
	$(foreach corner,SS TT FF,$(call handoff_copy,spef,$(SB_FULL)/parasitics/$(corner).spef,crayfish_sb_$(corner).spef))
	$(foreach corner,SS TT FF,$(call handoff_copy,spef,$(CHANNEL_FULL)/parasitics/$(corner).spef,crayfish_channel_$(corner).spef))

# The SDCs source the sign-off command's helper for port delays against the mean clock arrival,
# so the constraints of each mode are also given as the flat run resolved them.
handoff-sdc:
	$(call handoff_start,sdc)
	$(call handoff_copy,sdc,flow/top/crayfish_sb.sdc,crayfish_sb.sdc)
	$(call handoff_copy,sdc,flow/crayfish_channel.sdc,crayfish_channel.sdc)
	$(foreach mode,func shift,$(call handoff_copy,sdc,$(FLAT_DIR)/$(mode)_SS/constraints.sdc,crayfish_sb_flat_$(mode)_SS.sdc))

# Signed off means SIGNOFF PASS at both levels and every part of the last make signoff passed.
handoff: $(HANDOFF_PARTS:%=handoff-%)
	@{ \
	  signed=no; reason="no passing make signoff yet"; \
	  if grep -q '"verdict": "PASS"' $(CHANNEL_FULL)/report.json 2>/dev/null \
	    && grep -q '"verdict": "PASS"' $(SB_FULL)/report.json 2>/dev/null \
	    && grep -q ' 0 failed, ' $(SIGNOFF_SUMMARY) 2>/dev/null; then signed=yes; reason="make signoff passed"; fi; \
	  echo "Crayfish-SB hand-off, commit $$(git rev-parse --short HEAD)"; \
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

.PHONY: handoff $(HANDOFF_PARTS:%=handoff-%)
