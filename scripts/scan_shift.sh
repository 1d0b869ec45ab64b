#!/usr/bin/env bash
# Scan shift simulation of a level's netlist in Verilator
#   scripts/scan_shift.sh channel PARTITION_NETLIST
#   scripts/scan_shift.sh sb TOP_NETLIST PARTITION_NETLIST
# SCAN_LENGTHS, if set, lists the expected length of every chain in port order.
# SCAN_CELL_MODELS replaces tb/scan_cells.v, for the case that must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN_SHIFT_CHECK FAIL: $*"
  exit 1
}

level=${1:-}
case "$level" in
  channel) [ $# -eq 2 ] || fail "usage: $0 channel PARTITION_NETLIST" ;;
  sb) [ $# -eq 3 ] || fail "usage: $0 sb TOP_NETLIST PARTITION_NETLIST" ;;
  *) fail "level must be channel or sb" ;;
esac
out=${SCAN_SHIFT_DIR:-build/scan/sim_$level}
threads=${SCAN_SHIFT_THREADS:-2}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
own_cells=${SCAN_CELL_MODELS:-tb/scan_cells.v}

command -v verilator > /dev/null || fail "verilator not found"
for file in "${@:2}"; do
  [ -s "$file" ] || fail "netlist $file not found"
done
models=()
for name in SIMPLE AO OA INVBUF; do
  models+=("$cells/asap7sc7p5t_${name}_RVT_TT_201020.v")
done
models+=("$cells/empty.v")
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "kit cell model $file not found"
done
rm -rf "$out"
mkdir -p "$out"

# The bench's sequential models must behave as the kit's, which Icarus runs as they stand.
command -v iverilog > /dev/null || fail "iverilog not found"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_OWN/' "$own_cells" > "$out/own_cells.v"
iverilog -g2012 -s scan_cells_tb -o "$out/cells.vvp" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$out/own_cells.v" tb/scan_cells_tb.sv > "$out/cells.log" 2>&1 || fail "Icarus could not build tb/scan_cells_tb.sv"
vvp -n "$out/cells.vvp" >> "$out/cells.log" 2>&1 || true
grep "^SCAN_CELLS" "$out/cells.log" | head -n 11
grep -q "^SCAN_CELLS PASS" "$out/cells.log" || fail "the cell models differ from the kit's"

# The kit's Verilog models are RVT only, and a cell's function is the same in every flavour.
netlists=()
for file in "${@:2}"; do
  copy="$out/$(basename "$file")"
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$file" > "$copy"
  netlists+=("$copy")
done

# scan flops of each netlist, to hold the measured chains against
count_flops() {
  grep -cE '^\s*SDFHx[0-9]_ASAP7_75t_R\s' "$1" || true
}
if [ "$level" = channel ]; then
  partition_flops=$(count_flops "${netlists[0]}")
  top_flops=0
  top=scan_shift_channel_tb
  sources=(sim/fakeram7_64x256.sv sim/fakeram7_128x64.sv "${netlists[0]}" tb/scan_shift_channel_tb.sv)
else
  top_flops=$(count_flops "${netlists[0]}")
  partition_flops=$(count_flops "${netlists[1]}")
  top=scan_shift_sb_tb
  sources=(sim/fakeram7_64x256.sv sim/fakeram7_128x64.sv rtl/d2d_phy.sv "${netlists[1]}" "${netlists[0]}"
    tb/scan_shift_sb_tb.sv)
fi
[ "$partition_flops" -gt 0 ] || fail "no scan flops in the partition netlist"
max_length=$(( (partition_flops + 3) / 4 ))
if [ "$level" = sb ]; then
  [ "$top_flops" -gt 0 ] || fail "no scan flops in the top netlist"
  max_length=$(( max_length > (top_flops + 7) / 8 ? max_length : (top_flops + 7) / 8 ))
fi
max_length=$(( max_length * 5 / 4 + 64 ))
echo "scan flops: partition $partition_flops, top $top_flops; flush $max_length cycles"

# build
start=$(date +%s)
if ! verilator --binary --timing -j "$threads" --top-module "$top" -Mdir "$out/obj" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
    --x-initial unique --output-split 20000 -CFLAGS -O1 \
    "${models[@]}" "$own_cells" tb/scan_shift_check.sv "${sources[@]}" > "$out/build.log" 2>&1; then
  grep -E "%Error" "$out/build.log" | head -n 20
  fail "Verilator could not build the bench (see $out/build.log)"
fi
echo "build: $(( $(date +%s) - start )) s"

# run, every flop and memory starting from a random value
start=$(date +%s)
"$out/obj/V$top" "+max_length=$max_length" +verilator+seed+7 +verilator+rand+reset+2 > "$out/run.log" 2>&1 || true
echo "run: $(( $(date +%s) - start )) s"
grep -E "^SCAN_SHIFT" "$out/run.log" | head -n 30
grep -q "^SCAN_SHIFT PASS" "$out/run.log" || fail "the bench did not pass (see $out/run.log)"
grep -q "SCAN_SHIFT FAIL" "$out/run.log" && fail "the bench reported failures"

# lengths against the netlists
mapfile -t lengths < <(sed -nE 's/^CHAIN [0-9]+ LENGTH ([0-9]+)$/\1/p' "$out/run.log")
if [ "$level" = channel ]; then
  groups=("partition:0:4:$partition_flops")
  [ "${#lengths[@]}" -eq 4 ] || fail "${#lengths[@]} chain lengths reported, 4 expected"
else
  groups=()
  for partition in 0 1 2 3 4 5 6 7; do
    groups+=("u_channel_$partition:$(( partition * 4 )):4:$partition_flops")
  done
  groups+=("top:32:8:$top_flops")
  [ "${#lengths[@]}" -eq 40 ] || fail "${#lengths[@]} chain lengths reported, 40 expected"
fi
problems=0
for group in "${groups[@]}"; do
  IFS=: read -r name first count flops <<< "$group"
  sum=0
  shortest=${lengths[$first]}
  longest=${lengths[$first]}
  for (( chain = first; chain < first + count; chain++ )); do
    length=${lengths[$chain]}
    sum=$(( sum + length ))
    (( length < shortest )) && shortest=$length
    (( length > longest )) && longest=$length
  done
  echo "$name: chains $first to $(( first + count - 1 )), $shortest to $longest flops, $sum of $flops scan flops"
  if [ "$sum" -ne "$flops" ]; then
    echo "  $name: chains hold $sum flops, the netlist has $flops"
    problems=$(( problems + 1 ))
  fi
  # a synchronizer pair may move one cut by a flop
  if (( longest - shortest > 2 )); then
    echo "  $name: lengths differ by $(( longest - shortest ))"
    problems=$(( problems + 1 ))
  fi
done
if [ -n "${SCAN_LENGTHS:-}" ]; then
  read -r -a expected <<< "$SCAN_LENGTHS"
  [ "${#expected[@]}" -eq "${#lengths[@]}" ] || fail "SCAN_LENGTHS has ${#expected[@]} entries for ${#lengths[@]} chains"
  for chain in "${!expected[@]}"; do
    if [ "${expected[$chain]}" -ne "${lengths[$chain]}" ]; then
      echo "  chain $chain: ${lengths[$chain]} flops, ${expected[$chain]} expected"
      problems=$(( problems + 1 ))
    fi
  done
fi
[ "$problems" -eq 0 ] || fail "$problems chain problems"
echo "SCAN_SHIFT_CHECK PASS: $level, ${#lengths[@]} chains"
