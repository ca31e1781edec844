#!/usr/bin/env bash
# One testbench run in Poppy
#
# Usage: tools/poppy_bench.sh FILES.f RUN SEED PERIOD_NS

set -u
files="$1"
run="$2"
seed="$3"
period_ns="$4"

exec poppy sim -f "$files" --top merlin_oit_tb --seed "$seed" --build-threads 4 \
  --cache build/tb/poppy_cache +test="$run" +seed="$seed" +period_ns="$period_ns"
