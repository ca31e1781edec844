#!/usr/bin/env bash
# Flat timing across the hierarchy

set -u
cd "$(dirname "$0")/.."

read -r -a timer <<< "${FLAT_STA:-sta -no_init -no_splash -exit -threads 4}"
export PLATFORM_DIR="${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}"
export SLICE_NETLIST="${SLICE_FINAL:-build/merlin_slice/final/merlin_slice.v}"
export TOP_NETLIST="${TOP_FINAL:-build/merlin_oit/final/merlin_oit.v}"
export SLICE_SPEF="${SLICE_SPEF:-build/merlin_slice/final/merlin_slice.spef}"
export TOP_SPEF="${TOP_SPEF:-build/merlin_oit/final/merlin_oit.spef}"
export REPORTS="${FLAT_BUILD:-build/flat}"
declare -A sdc=(
  [func]="${TOP_FUNC_SDC:-constraints/merlin_oit.func.sdc}"
  [shift]="${TOP_SHIFT_SDC:-constraints/merlin_oit.shift.sdc}"
)
mkdir -p "$REPORTS"

# Fail on a missing input
missing=0
for input in "$SLICE_NETLIST" "$TOP_NETLIST" "$SLICE_SPEF" "$TOP_SPEF" "${sdc[func]}" "${sdc[shift]}"; do
  if [[ ! -r $input ]]; then
    echo "flat: cannot run, $input is missing"
    missing=1
  fi
done
if ((missing)); then
  echo "flat: FAIL, the layout of both levels is needed"
  exit 2
fi

failed=0
broken=0
for mode in func shift; do
  for corner in SS FF; do
    log="$REPORTS/flat_${mode}_${corner}.log"

    # Time one mode at one corner
    echo "flat: $mode at $corner, log in $log"
    MODE=$mode CORNER=$corner SDC="${sdc[$mode]}" "${timer[@]}" scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    setup=$(awk '/^worst slack max/ {value = $4} END {print value}' "$log")
    hold=$(awk '/^worst slack min/ {value = $4} END {print value}' "$log")
    if ((status != 0)) || [[ -z $setup || -z $hold ]]; then
      echo "flat: $mode $corner FAIL, the timer ended without slacks (exit $status)"
      grep -iE 'error' "$log" | head -n 5 | sed 's/^/    /'
      broken=1
      continue
    fi

    # Judge both ways
    echo "FIGURE flat_setup_slack_ps ${mode}_$corner $setup"
    echo "FIGURE flat_hold_slack_ps ${mode}_$corner $hold"
    for check in setup hold; do
      slack=${!check}
      if awk -v slack="$slack" 'BEGIN {exit !(slack < 0)}'; then
        echo "flat: $mode $corner FAIL, worst $check slack $slack ps, see $REPORTS/flat_${mode}_${corner}_$check.rpt"
        failed=1
      else
        echo "flat: $mode $corner pass, worst $check slack $slack ps"
      fi
    done
  done
done

if ((broken)); then
  echo "flat: FAIL, a mode or corner could not be timed"
  exit 2
fi
if ((failed)); then
  exit 1
fi
echo "flat: PASS"
