# CI checks: sign-off of sources and bench at both levels, the partition through
# global placement, early sign-off of both levels and the floorplan targets.

SIGNOFF_OUT := $(BUILD)/signoff_ci

test: test-function test-model-unit test-place test-early test-floorplan
	@echo "make test: all checks passed"

test-function:
	signoff run signoff/crayfish_channel.toml --only lock,design,bench --out $(SIGNOFF_OUT)/channel_function
	signoff run signoff/crayfish_sb.toml --only lock,design,bench --out $(SIGNOFF_OUT)/sb_function

.PHONY: test test-function
