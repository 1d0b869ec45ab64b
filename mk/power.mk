# crayfish_sb bump plan and static drop at sign-off
#   make bumps          flow/top/bumps.tcl and signoff/crayfish_sb.bumps.toml from the floorplan
#   make bumps-check    the committed bump plan equals what the generator writes now
#   make signoff-ir     sign-off's ir check on the routed top, then the drop at the PHY's pins

POWER_DIR := $(BUILD)/power
BUMP_FLOORPLAN ?= $(BUILD)/top/floorplan.odb
BUMP_PLAN := flow/top/bumps.tcl signoff/crayfish_sb.bumps.toml
SIGNOFF_IR_DIR := $(BUILD)/signoff/sb_ir
BUMP_PYTHON := openroad -python -no_splash -exit

bumps: scripts/bump_plan.py
	$(BUMP_PYTHON) scripts/bump_plan.py $(BUMP_FLOORPLAN) --tcl flow/top/bumps.tcl --toml signoff/crayfish_sb.bumps.toml

bumps-check:
	rm -rf $(POWER_DIR)/fresh
	$(BUMP_PYTHON) scripts/bump_plan.py $(BUMP_FLOORPLAN) --tcl $(POWER_DIR)/fresh/bumps.tcl \
	  --toml $(POWER_DIR)/fresh/crayfish_sb.bumps.toml
	@for file in $(BUMP_PLAN); do \
	  cmp $$file $(POWER_DIR)/fresh/$$(basename $$file) || { echo "bumps-check: $$file differs from scripts/bump_plan.py"; exit 1; }; \
	done
	@echo "bumps-check: the bump plan matches the generator"

signoff-ir:
	signoff run signoff/crayfish_sb.toml --only ir --out $(SIGNOFF_IR_DIR)
	python3 scripts/ir_phy_pins.py $(SIGNOFF_IR_DIR)/ir

ir-phy-pins:
	python3 scripts/ir_phy_pins.py $(SIGNOFF_IR_DIR)/ir

.PHONY: bumps bumps-check signoff-ir ir-phy-pins
