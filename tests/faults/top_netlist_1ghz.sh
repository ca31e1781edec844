#!/usr/bin/env bash
# Top netlist of the 1 GHz grade for checks that need no layout

# Patch the release 1.2 copy again from the planted RTL, resynthesize the
# grade's top from it and write it, linked but unplaced, where the grade's
# sign-off configuration reads the final layout.
set -euo pipefail
cd "$(dirname "$0")/../.."

echo "fault build: release 1.2 sources from the planted RTL"
make -B eco-source > build/eco/fault_source.log 2>&1 || { tail -n 20 build/eco/fault_source.log; exit 1; }

echo "fault build: synthesis of the grade's top"
mkdir -p build/merlin_oit_1ghz/synth build/merlin_oit_1ghz/final
make -B synth-top-1ghz > build/merlin_oit_1ghz/synth/fault_build.log 2>&1 \
  || { tail -n 20 build/merlin_oit_1ghz/synth/fault_build.log; exit 1; }

echo "fault build: linking the netlist"
LEVEL=merlin_oit SETTINGS=merlin_oit_1ghz PLATFORM_DIR="${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}" \
  RESULTS=build/merlin_oit_1ghz THREADS=4 OUTLINE_TCL=build/merlin_oit_1ghz/outline.tcl \
  BLOCK_LEFS=build/merlin_slice_1ghz/views/merlin_slice.lef NETLIST=build/merlin_oit_1ghz/synth/merlin_oit.v \
  DEF=build/merlin_oit_1ghz/final/merlin_oit.def openroad -no_init -no_splash -exit tests/faults/link_top.tcl
