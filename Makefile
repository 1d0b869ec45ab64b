# Crayfish-SB build. Each area keeps its targets in mk/*.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build

include $(sort $(wildcard mk/*.mk))

help:
	@echo "targets: test model views synth partition-place top-pdn top-ir top-place place (see README)"

# both levels through placement
place: partition-place top-place

.PHONY: help place
