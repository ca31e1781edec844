#!/usr/bin/env bash
# Four-state testbench run in Poppy

set -u
top="$1"
files="$2"
cache="$3"
shift 3

# Read cell models as libraries without their specify blocks, since only
# their function is wanted and every flop must start unknown
words=()
for word in "$@"; do
  if [[ $word == +* ]]; then
    words+=("$word")
  else
    words+=(-v "$word" -nospecify)
  fi
done

exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --seed 1 \
  --threads 4 --build-threads 4 --cache "$cache" "${words[@]}"
