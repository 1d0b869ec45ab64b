# PHY abstract and timing views, generated from the data-sheet figures

PHY_VIEWS := views/d2d_phy.lef views/d2d_phy_ss.lib views/d2d_phy_tt.lib views/d2d_phy_ff.lib
VIEWS_FRESH := $(BUILD)/views/fresh

views: scripts/phy_views.py
	python3 scripts/phy_views.py --out views

# the committed views must equal what the generator writes now
views-check:
	rm -rf $(VIEWS_FRESH)
	python3 scripts/phy_views.py --out $(VIEWS_FRESH)
	@for view in $(PHY_VIEWS); do \
	  cmp $$view $(VIEWS_FRESH)/$$(basename $$view) || { echo "views-check: $$view differs from scripts/phy_views.py"; exit 1; }; \
	done
	@echo "views-check: $(words $(PHY_VIEWS)) views match the generator"

.PHONY: views views-check
