#!/usr/bin/env bash
# Block testbench runs

set -u
cd "$(dirname "$0")/.."

# take the runs named on the command line, or all of them
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload idle quarter backpressure ordering tiles dirty_quads pinned
        reset_core reset_ring reset_both ring)
fi
build="${BENCH_BUILD:-build/tb}"
mkdir -p "$build/logs"

# List the design's sources, then the models and the testbench. A file named
# in BENCH_REPLACE stands in for the source of the same name.
files="$build/files.f"
{
  python3 -c 'import json, os, sys
replace = {os.path.basename(path): path for path in sys.argv[1:]}
for path in json.load(open("designs/merlin_oit.json"))["files"]:
    print(replace.pop(os.path.basename(path), path))
if replace:
    sys.exit("no source to replace for " + " ".join(replace.values()))' ${BENCH_REPLACE:-} || exit 2
  echo tb/models/fakeram_256x128.sv
  echo tb/models/ICGx1_ASAP7_75t_R.sv
  echo tb/models/TIEHIx1_ASAP7_75t_R.sv
  echo tb/models/TIELOx1_ASAP7_75t_R.sv
  echo tb/models/AND2x2_ASAP7_75t_R.sv
  echo tb/models/OR2x2_ASAP7_75t_R.sv
  echo tb/models/INVx1_ASAP7_75t_R.sv
  echo tb/oit_reference.sv
  echo tb/merlin_oit_tb.sv
  echo tb/root_gate_checks.sv
  echo tb/resolve_gate_checks.sv
} > "$files"

# build once, unless SIMULATOR=fourstate picks the four-state simulator
simulator="${SIMULATOR:-verilator}"
if [ "$simulator" = verilator ]; then
  echo "building the testbench in $build/obj"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
         --top-module merlin_oit_tb -Mdir "$build/obj" -f "$files" \
         > "$build/logs/build.log" 2>&1; then
    tail -n 30 "$build/logs/build.log"
    echo "build failed"
    exit 1
  fi
fi

# run each, with the core clock period and seed from PERIOD_NS and SEED;
# RANDOM_START=1 starts every register and memory from random values
period_ns="${PERIOD_NS:-1.25}"
seed="${SEED:-1}"
random_start="${RANDOM_START:-0}"
start_options=()
if [ "$random_start" = 1 ]; then
  start_options=(+verilator+rand+reset+2 +verilator+seed+"$seed")
fi
failed=0
for run in "${runs[@]}"; do
  log="$build/logs/$run.log"
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    "$build/obj/Vmerlin_oit_tb" +test="$run" +seed="$seed" +verilator+error+limit+100 \
      "${start_options[@]}" +period_ns="$period_ns" > "$log" 2>&1
    status=$?
  else
    tools/fourstate_bench.sh "$files" "$run" "$seed" "$period_ns" "$random_start" > "$log" 2>&1
    status=$?
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # the root gate checks must have run to the end, and each resolve gate
  # check must have judged idle cycles
  verdict=FAIL
  if [ $status -eq 0 ] && [ "$(grep '^BENCH ' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q 'BENCH FAIL' "$log" && ! grep -qE '%Error|^ERROR' "$log" \
     && grep -qE '^root gates: [1-9][0-9]* slice cycles checked' "$log" \
     && grep -q '^resolve gate ' "$log" && ! grep -qE '^resolve gate .*: 0 idle cycles' "$log"; then
    verdict=PASS
  fi
  printf '%-14s %s  %6.1f s\n' "$run" "$verdict" "$seconds"
  grep '^FIGURE ' "$log" | sed 's/^/    /'
  if [ $verdict = FAIL ]; then
    failed=$((failed + 1))
    grep -E '%Error|^ERROR|watchdog' "$log" | head -n 5 | sed 's/^/    /'
  fi
done

echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]
