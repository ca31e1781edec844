#!/usr/bin/env bash
# Testbench run on netlists in Poppy, with the activity of a window

set -u
files="$1"
cache="$2"
run="$3"
period_ns="$4"
activity="$5"
from_ps="$6"
to_ps="$7"
shift 7

# Read cell models as libraries without their specify blocks
cells=()
for cell in "$@"; do
  cells+=(-v "$cell")
done

# With an activity file, record every net below the bench's dut from the
# window's start and stop at its end, which ends the run with status 1.
window=()
if [[ $activity != - ]]; then
  window=(--activity "$activity" --activity-scope merlin_oit_tb.dut --activity-from "$from_ps" -timeout "$to_ps")
fi

exec poppy sim -f "$files" "${cells[@]}" -nospecify --top merlin_oit_tb --timescale 1ns/1ps \
  --threads 4 --build-threads 4 --cache "$cache" \
  +test="$run" +seed=1 +period_ns="$period_ns" "${window[@]}"
