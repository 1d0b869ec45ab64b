#!/usr/bin/env bash
# Partition netlists that the scan shift simulation must fail
#   tests/cases/scan_bad_netlist.sh broken NETLIST OUTPUT   first scan flop's SI tied low, cutting its chain
#   tests/cases/scan_bad_netlist.sh ungated NETLIST OUTPUT  mesh_out_valid's port buffer driven high
set -euo pipefail
case "$1" in
  broken)
    awk '!done && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1 } { print }' "$2" > "$3"
    grep -c "\.SI(1'b0)" "$3"
    ;;
  ungated)
    awk '{ line[NR] = $0 }
      /\.Y\(mesh_out_valid\)\);/ { sub(/\.A\([^)]*\)/, ".A(1'"'"'b1)", line[NR - 1]); found = 1 }
      END { for (i = 1; i <= NR; i++) print line[i]; if (!found) exit 1 }' "$2" > "$3"
    grep -c "\.A(1'b1)" "$3"
    ;;
  *)
    echo "unknown case $1"
    exit 1
    ;;
esac
