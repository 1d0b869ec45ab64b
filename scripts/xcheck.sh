#!/usr/bin/env bash
# Four-state simulation in Icarus: fails if a control output is unknown once reset has acted.
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${XCHECK_RTL_DIR:-rtl}
out=build/xcheck
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "XCHECK FAIL: $tool not found"; exit 1; }
done
[ -f "$cells" ] || { echo "XCHECK FAIL: kit cell models not found at $cells"; exit 1; }
[ -f "$rtl_dir/crayfish_pkg.sv" ] || { echo "XCHECK FAIL: no $rtl_dir/crayfish_pkg.sv"; exit 1; }
mkdir -p "$out"

sources=("$rtl_dir/crayfish_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  case "$(basename "$file")" in
    crayfish_pkg.sv | d2d_phy.sv) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=(sim/fakeram7_64x256.sv sim/fakeram7_128x64.sv "$cells" tb/phy_pkg.sv tb/d2d_phy_model.sv tb/xcheck_tb.sv)

# Icarus reports timing paths of the kit models and some always_comb selects as "sorry"
if ! iverilog -g2012 -s xcheck_tb -o "$out/xcheck.vvp" "${sources[@]}" > "$out/compile.log" 2>&1; then
  grep -v "sorry:" "$out/compile.log" | head -n 20
  echo "XCHECK FAIL: Icarus could not build the design"
  exit 1
fi

vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
grep "XCHECK" "$out/run.log" | head -n 25
if grep -q "XCHECK FAIL" "$out/run.log" || ! grep -q "^XCHECK PASS" "$out/run.log"; then
  exit 1
fi
