#!/bin/bash
# Usage: run.sh [--bad]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/fourstate
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=$root/rtl

if [ ! -f "$cells" ]; then
  echo "FAIL: cell model not found: $cells"
  exit 1
fi

# The bad copy keeps the issue counter out of reset, so its X reaches the result link.
if [ "${1:-}" = "--bad" ]; then
  out=$out/bad
  rm -rf "$out"
  mkdir -p "$out/rtl"
  cp "$root"/rtl/*.sv "$out/rtl/"
  sed -i 's/issue_count <= 6.d0;/issue_count <= issue_count;/' "$out/rtl/pce_schedule.sv"
  if cmp -s "$root/rtl/pce_schedule.sv" "$out/rtl/pce_schedule.sv"; then
    echo "FAIL: the reset of issue_count was not found in pce_schedule.sv"
    exit 1
  fi
  rtl=$out/rtl
fi

mkdir -p "$out"
iverilog -g2012 -s pce_fourstate_tb -o "$out/sim" "$root/tests/fourstate/pce_fourstate_tb.sv" "$rtl"/*.sv \
  "$root"/tb/models/*.v "$cells" > "$out/iverilog.log" 2>&1 || {
  cat "$out/iverilog.log"
  echo "FAIL: iverilog"
  exit 1
}
timeout 600 vvp -n "$out/sim" > "$out/sim.log" 2>&1
status=$?
tail -n 25 "$out/sim.log"
if [ $status -ne 0 ] || ! grep -qx "FOURSTATE PASS" "$out/sim.log" || grep -q "FOURSTATE FAIL" "$out/sim.log"; then
  echo "FAIL: four-state simulation (vvp exit $status), log in $out/sim.log"
  exit 1
fi
echo "PASS: no unknown control output after reset"
