#!/usr/bin/env bash
# Top netlist for checks that need no layout

# Resynthesize the top and write it, linked but unplaced, where the sign-off
# configuration reads the final layout. Paths stay relative, since the
# sign-off command runs this in a copy of the project.
set -euo pipefail
cd "$(dirname "$0")/../.."

echo "fault build: synthesis of the top"
make -B synth-top > build/merlin_oit/synth/fault_build.log 2>&1 || { tail -n 20 build/merlin_oit/synth/fault_build.log; exit 1; }

echo "fault build: linking the netlist"
LEVEL=merlin_oit PLATFORM_DIR="${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}" RESULTS=build/merlin_oit THREADS=4 \
  OUTLINE_TCL=build/merlin_oit/outline.tcl BLOCK_LEFS=build/merlin_slice/views/merlin_slice.lef \
  NETLIST=build/merlin_oit/synth/merlin_oit.v DEF=build/merlin_oit/final/merlin_oit.def \
  openroad -no_init -no_splash -exit tests/faults/link_top.tcl
