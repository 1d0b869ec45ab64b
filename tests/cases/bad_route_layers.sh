#!/usr/bin/env bash
# Copy of flow/ whose top scripts route above M7 or without layers
#   tests/cases/bad_route_layers.sh OUTPUT_DIR
# route.tcl takes signals to M8, eco_vt.tcl takes clocks to M8, and eco_flat.tcl routes without
# its set_routing_layers line.
set -euo pipefail
rm -rf "$1/flow"
mkdir -p "$1"
cp -r flow "$1/flow"
top="$1/flow/top"
sed -i 's/^set_routing_layers -signal M2-M7/set_routing_layers -signal M2-M8/' "$top/route.tcl"
sed -i 's/^\(set_routing_layers .*\)-clock M4-M7/\1-clock M4-M8/' "$top/eco_vt.tcl"
sed -i '/^set_routing_layers /d' "$top/eco_flat.tcl"
grep -q "^set_routing_layers -signal M2-M8" "$top/route.tcl"
grep -q "^set_routing_layers .*-clock M4-M8" "$top/eco_vt.tcl"
! grep -q "set_routing_layers" "$top/eco_flat.tcl"
grep -q "^global_route" "$top/eco_flat.tcl"
