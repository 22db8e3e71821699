#!/bin/bash
# Usage: tests/long/run.sh [--bad]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/long}
cd "$root"

variant=good
rtl=rtl
if [ "${1:-}" = "--bad" ]; then
  variant=bad
fi
work=$out/$variant
rm -rf "$work"
mkdir -p "$work"

# MUTATED COPY
# The bad variant runs on a copy of rtl/ whose key counter has bit 20 held at zero, and must fail.
if [ $variant = bad ]; then
  cp -r rtl "$work/rtl"
  if ! patch -s -d "$work" -p1 < tests/cases/mutants/key_count_bit20.patch; then
    echo "tests/cases/mutants/key_count_bit20.patch does not apply"
    exit 1
  fi
  rtl=$work/rtl
fi

# BUILD AND RUN
models="$(ls tb/models/*.v) tests/bench/icgx1_model.v"
flags="--binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps"
if ! verilator $flags --top-module pce_top_tb -Mdir "$work/obj" $models $(ls $rtl/*.sv) tb/pce_top_tb.sv > "$work/build.log" 2>&1; then
  echo "build failed, see $work/build.log"
  exit 1
fi
start=$(date +%s)
timeout 900 "$work/obj/Vpce_top_tb" +test=long_count +verilator+quiet +period_ns=1 > "$work/sim.log" 2>&1
seconds=$(( $(date +%s) - start ))
last=$(grep -v "^- " "$work/sim.log" | tail -n 1)
printf "%-24s %-5s %5d s  %s\n" "test=long_count" "$variant" "$seconds" "$last"
grep "after 2^20 keys" "$work/sim.log"
[ "$last" = "BENCH PASS" ]
