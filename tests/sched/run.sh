#!/bin/bash
# Builds the scheduler testbench in $1 for CLASSES classes (4 unless set) and runs seeds $2 to $3
# with the plusargs that follow.
set -euo pipefail
out=$1
first=$2
last=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
rtl=${RTL:-$here/../../rtl}
mkdir -p "$out"

verilator --binary -j 4 --top-module csch_sched_tb -GC=${CLASSES:-4} -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/obj" \
  "$rtl/csch_pkg.sv" "$here/icg_model.sv" "$here/../../tb/macros/fakeregfile_64x64.v" \
  "$rtl/csch_priority_encoder.sv" "$rtl/csch_round_robin.sv" "$rtl/csch_clock_gate.sv" \
  "$rtl/csch_regfile_64x64.sv" "$rtl/csch_bitmap_queue.sv" "$rtl/csch_sched.sv" \
  "$here/csch_sched_tb.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# One line per seed, PASSED or FAILED, from JOBS runs at a time (12 unless set)
seq "$first" "$last" | xargs -P ${JOBS:-12} -I{} sh -c "'$out/obj/Vcsch_sched_tb' +seed={} $* | grep -E '^(PASSED|FAILED)' || echo 'FAILED seed {}: no result line'" \
  | sort -k3 -n > "$out/results.txt"
passed=$(grep -c '^PASSED' "$out/results.txt" || true)
failed=$(grep -c '^FAILED' "$out/results.txt" || true)
grep '^FAILED' "$out/results.txt" | head -20 || true
echo "SCHEDULER SWEEP: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
