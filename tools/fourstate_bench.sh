#!/usr/bin/env bash
# One testbench run in Poppy

set -u

# take the file list, run name, seed, core clock period and start state
files="$1"
run="$2"
seed="$3"
period_ns="$4"
random_start="${5:-0}"

# start the block from random values instead of X when asked
start_options=()
if [ "$random_start" = 1 ]; then
  start_options=(--two-state=random:"$seed" --two-state-module merlin_oit)
fi

exec poppy sim -f "$files" --top merlin_oit_tb --seed "$seed" --build-threads 4 \
  --cache build/tb/poppy_cache "${start_options[@]}" +test="$run" +seed="$seed" +period_ns="$period_ns"
