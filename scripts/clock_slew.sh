#!/usr/bin/env bash
# Clock tree slew of both levels and the flat hierarchy

set -u
cd "$(dirname "$0")/.."

read -r -a timer <<< "${FLAT_STA:-sta -no_init -no_splash -exit -threads 4}"
export PLATFORM_DIR="${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}"
export SLICE_NETLIST="${SLICE_FINAL:-build/merlin_slice/final/merlin_slice.v}"
export TOP_NETLIST="${TOP_FINAL:-build/merlin_oit/final/merlin_oit.v}"
export SLICE_SPEF="${SLICE_SPEF:-build/merlin_slice/final/merlin_slice.spef}"
export TOP_SPEF="${TOP_SPEF:-build/merlin_oit/final/merlin_oit.spef}"
views="${SLICE_VIEWS:-build/merlin_slice/views}"
declare -A slice_lib=(
  [SS]="${SLICE_LIB_SS:-$views/merlin_slice_slow.lib}"
  [TT]="${SLICE_LIB_TT:-$views/merlin_slice_typical.lib}"
  [FF]="${SLICE_LIB_FF:-$views/merlin_slice_fast.lib}"
)
reports="${SLEW_BUILD:-build/clock_slew}"

# Name each view by its level, and the flat top by itself
declare -A level=([slice]="${SLICE_LEVEL:-merlin_slice}" [top]="${TOP_LEVEL:-merlin_oit}" [flat]=flat)
declare -A sdc=(
  [slice.func]="${SLICE_FUNC_SDC:-constraints/merlin_slice.func.sdc}"
  [slice.shift]="${SLICE_SHIFT_SDC:-constraints/merlin_slice.shift.sdc}"
  [top.func]="${TOP_FUNC_SDC:-constraints/merlin_oit.func.sdc}"
  [top.shift]="${TOP_SHIFT_SDC:-constraints/merlin_oit.shift.sdc}"
)
mkdir -p "$reports"

# Fail on a missing input
missing=0
for input in "$SLICE_NETLIST" "$TOP_NETLIST" "$SLICE_SPEF" "$TOP_SPEF" "${slice_lib[@]}" \
    "${sdc[slice.func]}" "${sdc[slice.shift]}" "${sdc[top.func]}" "${sdc[top.shift]}"; do
  if [[ ! -r $input ]]; then
    echo "clock_slew: cannot run, $input is missing"
    missing=1
  fi
done
if ((missing)); then
  echo "clock_slew: FAIL, the final layout of both levels is needed"
  exit 2
fi
echo "clock_slew: parasitics $SLICE_SPEF and $TOP_SPEF at every corner"

failed=0
broken=0
for view in slice top flat; do
  sdc_view=$view
  if [[ $view == flat ]]; then
    sdc_view=top
  fi
  for mode in func shift; do
    for corner in SS TT FF; do
      run="${level[$view]}_${mode}_$corner"
      log="$reports/$run.log"

      # Measure one level in one mode at one corner
      echo "clock_slew: ${level[$view]} $mode at $corner, log in $log"
      # The top's own gates, where a tighter limit holds them (GATE_PINS
      # and GATE_LIMIT_PS), are on the top and the flat block
      gates=""
      if [[ $view != slice ]]; then
        gates="${GATE_PINS:-}"
      fi
      GATE_PINS="$gates" LEVEL="${level[$view]}" VIEW=$view MODE=$mode CORNER=$corner SDC="${sdc[$sdc_view.$mode]}" \
        SLICE_LIB="${slice_lib[$corner]}" REPORT="$reports/$run.rpt" "${timer[@]}" scripts/clock_slew.tcl > "$log" 2>&1
      status=$?
      summary=$(grep '^clock_slew: measured ' "$log" | tail -n 1)
      read -r pins worst over < <(sed -E 's/^clock_slew: measured ([0-9]+) pins, worst ([0-9.]+) ps, ([0-9]+) over$/\1 \2 \3/' <<< "$summary")
      if ((status != 0)) || [[ -z $summary || -z ${over:-} || ! $over =~ ^[0-9]+$ ]]; then
        echo "clock_slew: $run FAIL, the timer ended without a measurement (exit $status)"
        grep -E '^clock_slew: |[Ee]rror' "$log" | tail -n 3 | sed 's/^/    /'
        broken=1
        continue
      fi

      # Judge every pin against its clock's limit
      echo "FIGURE clock_tree_slew_ps $run $worst"
      grep '^clock_slew: worst ' "$log" | sed 's/^clock_slew: /    /'
      gate_worst=$(sed -nE 's/^clock_slew: gates worst ([0-9.]+) ps.*/\1/p' "$log" | tail -n 1)
      if [[ -n $gates ]]; then
        if [[ -z $gate_worst ]]; then
          echo "clock_slew: $run FAIL, no slew of the gates $gates"
          broken=1
          continue
        fi
        echo "FIGURE clock_gate_slew_ps $run $gate_worst"
        grep '^clock_slew: gates worst ' "$log" | sed 's/^clock_slew: /    /'
      fi
      if ((over > 0)); then
        echo "clock_slew: $run FAIL, $over of $pins clock tree pins over the limit, see $reports/$run.rpt"
        failed=1
      else
        echo "clock_slew: $run pass, $pins clock tree pins within the limit"
      fi
    done
  done
done

if ((broken)); then
  echo "clock_slew: FAIL, a level, mode or corner could not be measured"
  exit 2
fi
if ((failed)); then
  echo "clock_slew: FAIL"
  exit 1
fi
echo "clock_slew: PASS"
