# Crayfish-SB build. Each area keeps its targets in mk/*.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build

include $(sort $(wildcard mk/*.mk))

help:
	@echo "targets: test model synth place signoff handoff (see README)"

.PHONY: help
