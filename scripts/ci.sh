#!/usr/bin/env bash
# Continuous integration checks
set -euo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
failed=()
steps=0

# Run one step, keep going, remember a failure
step() {
  local name=$1
  shift
  steps=$((steps + 1))
  echo "=== ci: $name"
  if "$@"; then
    echo "=== ci: $name passed"
  else
    echo "=== ci: $name FAILED"
    failed+=("$name")
  fi
}

step "reference model" make model-test
step "testbench with the root gate checks" make bench
step "lock, design and bench of the block" \
  signoff run signoff/merlin_oit.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci_block
step "patched sources of release 1.2" make eco-source
step "release 1.2 testbench on the patched sources" make eco-bench
step "lock, design, bench and mutants of release 1.2" \
  signoff run signoff/merlin_oit_eco.toml --only lock,design,bench,mutants -j "$jobs" --out build/signoff/ci_eco
step "lock and design of the slice" \
  signoff run signoff/merlin_slice.toml --only lock,design -j "$jobs" --out build/signoff/ci_slice
step "slice through global placement" make gpl-slice
step "spare groups of the placed slice" make check-spares-placed
step "spare check on a bad input" make selftest-spares
step "layer comparison on a bad input" make selftest-layers
step "cut spacing check on its bad inputs" make selftest-cuts
step "equivalence of the placed slice" make equiv-slice
step "early sign-off of the slice" \
  signoff run signoff/merlin_slice.toml --early build/merlin_slice/02_gpl.def -j "$jobs" --out build/signoff/ci_slice_early
step "top synthesis" make synth-top
step "early sign-off of the top" \
  signoff run signoff/merlin_oit.toml --early build/merlin_oit/synth/merlin_oit.v -j "$jobs" --out build/signoff/ci_top_early
step "lock and design of the 1 GHz grade's slice" \
  signoff run signoff/merlin_slice_1ghz.toml --only lock,design -j "$jobs" --out build/signoff/ci_slice_1ghz
step "lock and design of the 1 GHz grade's top" \
  signoff run signoff/merlin_oit_1ghz.toml --only lock,design -j "$jobs" --out build/signoff/ci_top_1ghz
step "1 GHz grade's slice through global placement" make gpl-slice-1ghz
step "early sign-off of the 1 GHz grade's slice" \
  signoff run signoff/merlin_slice_1ghz.toml --early build/merlin_slice_1ghz/02_gpl.def -j "$jobs" \
  --out build/signoff/ci_slice_1ghz_early
step "lock and design of the low-power build's slice" \
  signoff run signoff/merlin_slice_lp.toml --only lock,design -j "$jobs" --out build/signoff/ci_slice_lp
step "lock and design of the low-power build's top" \
  signoff run signoff/merlin_oit_lp.toml --only lock,design -j "$jobs" --out build/signoff/ci_top_lp
step "release 1.2 testbench on the low-power build's RTL" make lp-bench
step "low-power build's slice through global placement" make gpl-slice-lp
step "early sign-off of the low-power build's slice" \
  signoff run signoff/merlin_slice_lp.toml --early build/merlin_slice_lp/02_gpl.def -j "$jobs" \
  --out build/signoff/ci_slice_lp_early
step "drop-in checks on their bad inputs" make selftest-dropin
step "floorplan and scan targets" make check-floorplan
step "floorplan check on a bad input" make check-floorplan-selftest
step "ECO planner on its bad inputs" make eco-selftest

passed=$(( steps - ${#failed[@]} ))
echo "${passed} passed, ${#failed[@]} failed"
if (( ${#failed[@]} )); then
  printf 'failed: %s\n' "${failed[@]}"
  exit 1
fi
