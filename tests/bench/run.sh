#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/bench
mkdir -p "$out"
cd "$root"

# Verilator cannot read the kit's clock gate, so a behavioural model of ICGx1_ASAP7_75t_R must come with the models.
models="$(ls tb/models/*.v) tests/bench/icgx1_model.v ${EXTRA_MODELS:-}"
if ! grep -q "module ICGx1_ASAP7_75t_R" $models; then
  echo "no simulation model of ICGx1_ASAP7_75t_R in tb/models or EXTRA_MODELS"
  exit 1
fi
sources="$models $(ls rtl/*.sv)"
flags="--binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps"
runs=${RUNS:-"test=workload test=update test=readback test=depth test=ring test=core_reset,seed=1 test=core_reset,seed=2 test=ring_reset,seed=1 test=ring_reset,seed=2 test=both_resets,seed=1 test=both_resets,seed=2 test=tables"}

build() {
  local top=$1 dir=$2 bench=$3
  verilator $flags --top-module "$top" -Mdir "$out/$dir" $sources "$bench" > "$out/$dir.build.log" 2>&1 || {
    echo "build of $top failed, see $out/$dir.build.log"
    exit 1
  }
}

build pce_top_tb obj_top tb/pce_top_tb.sv
status=0
for run in $runs; do
  args=$(echo "+$run" | sed 's/,/ +/g')
  log=$out/$(echo "$run" | tr '=,' '__').log
  start=$(date +%s.%N)
  timeout 300 "$out/obj_top/Vpce_top_tb" $args ${PLUSARGS:-} +verilator+quiet +period_ns=1 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$log" | tail -n 1)
  printf "%-28s %6.1f s  %s\n" "$run" "$seconds" "$last"
  [ "$last" = "BENCH PASS" ] || status=1
done

if [ -z "${RUNS:-}" ]; then
  build pce_roundtrip_tb obj_roundtrip tests/roundtrip/pce_roundtrip_tb.sv
  timeout 300 "$out/obj_roundtrip/Vpce_roundtrip_tb" +verilator+quiet > "$out/roundtrip.log" 2>&1
  last=$(grep -v "^- " "$out/roundtrip.log" | tail -n 1)
  printf "%-28s %s\n" roundtrip "$last"
  [ "$last" = "BENCH PASS" ] || status=1
  build pce_ring_chain_tb obj_ring_chain tests/ring_chain/pce_ring_chain_tb.sv
  timeout 300 "$out/obj_ring_chain/Vpce_ring_chain_tb" +verilator+quiet > "$out/ring_chain.log" 2>&1
  last=$(grep -v "^- " "$out/ring_chain.log" | tail -n 1)
  printf "%-28s %s\n" ring_chain "$last"
  [ "$last" = "BENCH PASS" ] || status=1
fi
exit $status
