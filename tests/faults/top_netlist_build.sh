#!/usr/bin/env bash
# Top netlist of a build of the block (1ghz, lp) for checks that need no
# layout
#
# Patch the release 1.2 copy again from the planted RTL, resynthesize the
# build's top from it and write it, linked but unplaced, where the build's
# sign-off configuration reads the final layout.
set -euo pipefail
cd "$(dirname "$0")/../.."
build="${1:?give the build: 1ghz or lp}"
top="merlin_oit_$build"
slice="merlin_slice_$build"

echo "fault build: release 1.2 sources from the planted RTL"
make -B eco-source > build/eco/fault_source.log 2>&1 || { tail -n 20 build/eco/fault_source.log; exit 1; }

echo "fault build: synthesis of the $build top"
mkdir -p "build/$top/synth" "build/$top/final"
make -B "synth-top-$build" > "build/$top/synth/fault_build.log" 2>&1 \
  || { tail -n 20 "build/$top/synth/fault_build.log"; exit 1; }

echo "fault build: linking the netlist"
LEVEL=merlin_oit SETTINGS="$top" PLATFORM_DIR="${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}" \
  RESULTS="build/$top" THREADS=4 OUTLINE_TCL="build/$top/outline.tcl" \
  BLOCK_LEFS="build/$slice/views/merlin_slice.lef" NETLIST="build/$top/synth/merlin_oit.v" \
  DEF="build/$top/final/merlin_oit.def" openroad -no_init -no_splash -exit tests/faults/link_top.tcl
