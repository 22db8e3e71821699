#!/bin/bash
# Usage: scan_flush.sh pce_bank BANK_NETLIST [--bad]
#        scan_flush.sh pce_top TOP_NETLIST BANK_NETLIST [--bad]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
level=${1:-}
case "$level" in
  pce_bank) netlists=("${2:-}"); shift 2 ;;
  pce_top) netlists=("${2:-}" "${3:-}"); shift 3 ;;
  *) echo "FAIL: first argument must be pce_bank or pce_top"; exit 1 ;;
esac
bad=${1:-}
out=$root/build/scan/$level
rm -rf "$out"
mkdir -p "$out"

for netlist in "${netlists[@]}"; do
  if [ ! -f "$netlist" ]; then
    echo "FAIL: netlist not found: $netlist"
    exit 1
  fi
done
for group in AO INVBUF OA SEQ SIMPLE; do
  if ! ls "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v > /dev/null 2>&1; then
    echo "FAIL: no cell model for $group in $kit"
    exit 1
  fi
done

# CELL MODELS
# The kit models only RVT, so the LVT and SLVT names are copies of it. Flop outputs get 100 ps, because with
# zero delay a flop behind a deeper clock branch would capture its neighbour's new value.
for vt in R L SL; do
  cat "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$kit/empty.v" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g"
done | awk '/^primitive /{skip = ($2 in seen); seen[$2] = 1} !skip {print} /^endprimitive/{skip = 0}' \
  | sed -E 's/^(\s*)buf \((QN?), /\1buf #0.1 (\2, /' > "$out/cells.v"

# SCAN FLOP COUNT
count() {
  grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL)\s' "$1"
}
flops=$(count "${netlists[0]}")
if [ "$level" = pce_top ]; then
  flops=$((flops + 8 * $(count "${netlists[1]}")))
fi

# The bad copy cuts the chain at the first scan flop, whose SI is tied low.
if [ "$bad" = "--bad" ]; then
  awk '/^[[:space:]]*SDF[HL]x/ {flop = 1} flop && !done && /\.SI\(/ {sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1} {print}' \
    "${netlists[0]}" > "$out/cut.v"
  if cmp -s "${netlists[0]}" "$out/cut.v"; then
    echo "FAIL: no scan flop input to cut in ${netlists[0]}"
    exit 1
  fi
  netlists[0]=$out/cut.v
fi

define=""
[ "$level" = pce_top ] && define=-DTOP_LEVEL
iverilog -g2012 $define -s pce_scan_flush_tb -o "$out/sim" "$root/tests/scan/pce_scan_flush_tb.sv" "${netlists[@]}" \
  "$root"/tb/models/*.v "$out/cells.v" > "$out/iverilog.log" 2>&1 || {
  tail -20 "$out/iverilog.log"
  echo "FAIL: iverilog"
  exit 1
}
timeout 3600 vvp -n "$out/sim" +flops=$flops > "$out/sim.log" 2>&1
status=$?
grep -v '^VCD\|\$finish' "$out/sim.log" | tail -n 25
if [ $status -ne 0 ] || ! grep -qx "SCAN PASS" "$out/sim.log"; then
  echo "FAIL: scan flush of $level (vvp exit $status), log in $out/sim.log"
  exit 1
fi
echo "PASS: every chain of $level flushes"
