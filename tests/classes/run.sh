#!/bin/bash
# Builds the block's testbench in $1 and runs its remap test, whose first parts are the class
# cases X1 to X3, with the background traffic seeds from $2 to $3, three to a run.
set -euo pipefail
out=$1
first=$2
last=$3
here=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out"

cd "$here"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
  --prefix Vbench --top-module csch_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 -Itb -Irtl \
  tb/macros/*.v tests/sched/icg_model.sv $(jq -r '.files[]' design.json) $(jq -r '.bench.files[]' design.json) > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

# One line per run, PASSED or FAILED, from JOBS runs at a time (4 unless set)
seq "$first" 3 "$last" | xargs -P ${JOBS:-4} -I{} sh -c \
  "'$out/obj/bench' +verilator+seed+1 +test=remap +traffic_seed={} > '$out/run_{}.log' 2>&1; \
   if grep -q '^BENCH PASS' '$out/run_{}.log'; then echo 'PASSED seeds {}'; else echo \"FAILED seeds {}: \$(grep -m1 'BENCH FAIL' '$out/run_{}.log' || echo 'no result line')\"; fi" \
  | sort -k3 -n > "$out/results.txt"
passed=$(grep -c '^PASSED' "$out/results.txt" || true)
failed=$(grep -c '^FAILED' "$out/results.txt" || true)
grep '^FAILED' "$out/results.txt" | head -20 || true
echo "CLASSES SWEEP: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
