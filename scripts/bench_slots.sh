#!/usr/bin/env bash
# Workload run at SLOTS 32 and 64; both throughput figures must reach 0.55 stores per cycle.
set -euo pipefail
cd "$(dirname "$0")/.."

target=0.55
slots_values=${BENCH_SLOTS_VALUES:-32 64}
package=${BENCH_SLOTS_PACKAGE:-rtl/crayfish_pkg.sv}
threads=${BENCH_SLOTS_THREADS:-2}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

command -v verilator > /dev/null || { echo "bench_slots: verilator not found"; exit 1; }
[ -f "$cells" ] || { echo "bench_slots: kit cell models not found at $cells"; exit 1; }
[ -f "$package" ] || { echo "bench_slots: $package not found"; exit 1; }

status=0
for slots in $slots_values; do
  dir=build/bench_slots/$slots
  mkdir -p "$dir"

  # the bench may not override parameters, so the package copy carries the value
  sed -E "s/^(  localparam int SLOTS = )[0-9]+;/\1$slots;/" "$package" > "$dir/crayfish_pkg.sv"
  if ! grep -q "^  localparam int SLOTS = $slots;" "$dir/crayfish_pkg.sv"; then
    echo "bench_slots: no SLOTS line to set in $package"
    exit 1
  fi

  sources=("$dir/crayfish_pkg.sv")
  for file in rtl/*.sv; do
    case "$file" in
      rtl/crayfish_pkg.sv | rtl/d2d_phy.sv) ;;
      *) sources+=("$file") ;;
    esac
  done
  sources+=(sim/fakeram7_64x256.sv sim/fakeram7_128x64.sv "$cells" tb/phy_pkg.sv tb/d2d_phy_model.sv tb/crayfish_tb.sv)

  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O3 --output-split 3000 --output-split-cfuncs 3000 -j "$threads" \
      --top-module crayfish_tb -Mdir "$dir/obj" "${sources[@]}" > "$dir/build.log" 2>&1; then
    echo "bench_slots: SLOTS $slots: build failed, see $dir/build.log"
    exit 1
  fi

  "$dir/obj/Vcrayfish_tb" +test=workload +period_ns=0.943 > "$dir/run.log" 2>&1 || true
  # Verilator's own report lines start with a dash and follow the bench's last line
  if ! grep -v "^- " "$dir/run.log" | tail -n 1 | grep -qx "BENCH PASS"; then
    echo "bench_slots: SLOTS $slots: workload run did not pass"
    grep "BENCH FAIL" "$dir/run.log" | head -n 5 || true
    status=1
  fi

  for figure in tx_stores_per_cycle rx_stores_per_cycle; do
    value=$(awk -v name="$figure" '$1 == "FIGURE" && $2 == name { print $3 }' "$dir/run.log")
    if [ -z "$value" ]; then
      echo "bench_slots: SLOTS $slots: no FIGURE $figure"
      status=1
    elif awk -v value="$value" -v target="$target" 'BEGIN { exit !(value >= target) }'; then
      echo "SLOTS $slots $figure $value"
    else
      echo "bench_slots: SLOTS $slots: $figure $value below $target"
      status=1
    fi
  done
done

if [ "$status" -eq 0 ]; then
  echo "BENCH_SLOTS PASS"
else
  echo "BENCH_SLOTS FAIL"
fi
exit "$status"
