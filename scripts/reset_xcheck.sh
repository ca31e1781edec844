#!/usr/bin/env bash
# Unknown control outputs after reset

set -u
cd "$(dirname "$0")/.."

simulator="${XCHECK_SIM:-$(ls tools/*_xcheck.sh 2> /dev/null | head -n 1)}"
kit="${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell"
read -r -a cells <<< "${CELL_MODELS:-$(echo "$kit"/asap7sc7p5t_*.v) $kit/empty.v build/cells/asap7_lvt_slvt.v}"
slice_netlist="${SLICE_FINAL:-build/merlin_slice/final/merlin_slice.v}"
top_netlist="${TOP_FINAL:-build/merlin_oit/final/merlin_oit.v}"
build="${XCHECK_BUILD:-build/xcheck}"
source_dir="${SOURCE_DIR:-.}"

slice_source=""
views=()
while (($#)); do
  case "$1" in
    --slice) slice_source="$2"; shift 2 ;;
    rtl|netlist) views+=("$1"); shift ;;
    *) echo "usage: $0 [--slice FILE] [rtl] [netlist]"; exit 2 ;;
  esac
done
if ((${#views[@]} == 0)); then
  views=(rtl netlist)
fi
mkdir -p "$build"

failed=0
broken=0
for view in "${views[@]}"; do
  files="$build/$view.f"
  log="$build/$view.log"
  libraries=()
  inputs=()

  # List the sources of the view
  if [[ $view == rtl ]]; then
    inputs+=("$source_dir"/rtl/merlin_pkg.sv)
    for file in "$source_dir"/rtl/*.sv; do
      case "${file#"$source_dir"/}" in
        rtl/merlin_pkg.sv) ;;
        rtl/merlin_slice.sv|rtl/slice_*.sv) [[ -n $slice_source ]] || inputs+=("$file") ;;
        *) inputs+=("$file") ;;
      esac
    done
    [[ -z $slice_source ]] || inputs+=("$slice_source")
    for model in ICGx1 TIEHIx1 TIELOx1 AND2x2 OR2x2 INVx1; do
      inputs+=("$source_dir"/tb/models/${model}_ASAP7_75t_R.sv)
    done
  else
    inputs+=("$slice_netlist" "$top_netlist")
    libraries+=("${cells[@]}")
  fi
  inputs+=("$source_dir"/tb/models/fakeram_256x128.sv "$source_dir"/tb/reset_xcheck_tb.sv)

  # Fail on a missing input
  missing=0
  for input in "${inputs[@]}" "${libraries[@]}"; do
    if [[ ! -r $input ]]; then
      echo "xcheck: $view: cannot run, $input is missing"
      missing=1
    fi
  done
  if ((missing)); then
    broken=1
    continue
  fi
  printf '%s\n' "${inputs[@]}" > "$files"

  # Simulate from an unknown state
  echo "xcheck: $view: ${#inputs[@]} files, log in $log"
  "$simulator" reset_xcheck_tb "$files" "$build/cache" "${libraries[@]}" > "$log" 2>&1
  status=$?
  grep -E '^xcheck:' "$log" | sed "s/^xcheck:/xcheck: $view:/"

  # Judge the run
  errors=$(grep -cE '^(ERROR|%Error)|: error' "$log")
  verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$log" | tail -n 1)
  [[ -z $verdict ]] || echo "FIGURE xcheck_errors $view $errors"
  if ((status == 0)) && [[ $verdict == "XCHECK PASS" ]] && ((errors == 0)); then
    echo "xcheck: $view: pass, no unknown control output after reset"
  elif [[ -z $verdict ]]; then
    echo "xcheck: $view: FAIL, the run ended without a verdict (exit $status)"
    tail -n 12 "$log" | sed 's/^/    /'
    broken=1
  else
    echo "xcheck: $view: FAIL, $verdict"
    grep -E '^(ERROR|%Error)|: error' "$log" | head -n 8 | sed 's/^/    /'
    failed=1
  fi
done

if ((broken)); then
  echo "xcheck: FAIL, a view could not be judged"
  exit 2
fi
if ((failed)); then
  exit 1
fi
echo "xcheck: PASS"
