#!/usr/bin/env bash
# Equivalence of a netlist with the RTL

set -euo pipefail

if (($# < 5)); then
  echo "usage: $0 TOP NETLIST STAGES WORK RTL..." >&2
  exit 2
fi

top=$1
netlist=$2
stages=$3
work=$4
shift 4
rtl=("$@")
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
threads=${EQUIV_THREADS:-8}
budget=${EQUIV_BUDGET_S:-1800}

for input in "$netlist" "$stages/hints.lec" "${rtl[@]}"; do
  if [[ ! -e $input ]]; then
    echo "eqcheck: missing $input" >&2
    exit 1
  fi
done

# Collect the cell libraries of every threshold voltage the layout may use
libraries=()
for vt in LVT RVT SLVT; do
  for group in INVBUF SIMPLE AO OA; do
    libraries+=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz)
  done
  libraries+=("$platform"/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_2*.lib)
done

# Work in the real folder, since the checker refuses paths through links,
# with every input one folder below it
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

# Write the reference without the scan outputs, which the RTL ties low
echo "eqcheck: writing the reference of $top"
library_words=()
for library in "${libraries[@]}"; do
  library_words+=(--lib "$library")
done
gatesyn ref --top "$top" "${library_words[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}"

# Let an unknown of the RTL take any value where the reference holds one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi
echo "eqcheck: golden_x $golden_x"

# Copy the netlist without its scan outputs
echo "eqcheck: copying $netlist"
python3 - "$netlist" "$work/in/net.v" "$top" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
header = re.compile(r"(module\s+\\?" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
match = header.search(text)
if not match:
    sys.exit(f"eqcheck: no module {top} in {source}")
ports = [port.strip() for port in match.group(2).split(",")]
kept = [port for port in ports if port != "scan_out"]
if len(kept) == len(ports):
    sys.exit(f"eqcheck: {top} has no port scan_out")
text = text[:match.start(2)] + ", ".join(kept) + text[match.end(2):]
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
if count != 1:
    sys.exit("eqcheck: no single declaration of scan_out")
open(target, "w").write(text)
EOF

# Take the synthesis stages as hints
cp -rL "$stages" "$work/in/stages"

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'out/report.json'"
  echo "log_file: 'out/eqcheck.log'"
} > "$work/job.yaml"

# Prove
echo "eqcheck: proving $netlist against the RTL, at most $budget s"
status=0
(cd "$work" && eqcheck --config job.yaml) || status=$?
case $status in
  0) echo "eqcheck: $top is equivalent to its RTL" ;;
  1) echo "eqcheck: $top differs from its RTL, see $work/out" ;;
  *) echo "eqcheck: no proof for $top (exit $status), see $work/out" ;;
esac
exit $status
