#!/usr/bin/env bash
# Activity of the power windows on the final netlists

set -u
cd "$(dirname "$0")/.."

simulator="${POWER_SIM:-tools/power_sim.sh}"
kit="${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell"
read -r -a cells <<< "${CELL_MODELS:-$(echo "$kit"/asap7sc7p5t_*.v) $kit/empty.v build/cells/asap7_lvt_slvt.v}"
slice_netlist="${SLICE_FINAL:-build/merlin_slice/final/merlin_slice.v}"
top_netlist="${TOP_FINAL:-build/merlin_oit/final/merlin_oit.v}"
build="${POWER_BUILD:-build/power}"
python="${PYTHON:-python3}"
period_ns="${PERIOD_NS:-1.25}"
source_dir="${SOURCE_DIR:-.}"
runs=("$@")
if ((${#runs[@]} == 0)); then
  runs=(workload idle quarter)
fi
mkdir -p "$build"

# Fail on a missing input
missing=0
for input in "$slice_netlist" "$top_netlist" "${cells[@]}" "$source_dir"/rtl/merlin_pkg.sv \
    "$source_dir"/tb/models/fakeram_256x128.sv "$source_dir"/tb/oit_reference.sv "$source_dir"/tb/merlin_oit_tb.sv; do
  if [[ ! -r $input ]]; then
    echo "activity: cannot run, $input is missing"
    missing=1
  fi
done
if ((missing)); then
  exit 2
fi
files="$build/files.f"
printf '%s\n' "$source_dir"/rtl/merlin_pkg.sv "$slice_netlist" "$top_netlist" "$source_dir"/tb/models/fakeram_256x128.sv \
  "$source_dir"/tb/oit_reference.sv "$source_dir"/tb/merlin_oit_tb.sv > "$files"

failed=0
for run in "${runs[@]}"; do
  case "$run" in
    workload) window=full_load ;;
    idle) window=idle ;;
    quarter) window=quarter ;;
    *) echo "activity: no window is known for the run $run"; failed=1; continue ;;
  esac
  log="$build/$run.log"
  rm -f "$build/$run.nets.saif" "$build/$run.saif"

  # Run the bench whole, which must pass and name its window
  echo "activity: $run on the netlists, log in $log"
  "$simulator" "$files" "$build/cache" "$run" "$period_ns" - - - "${cells[@]}" > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  start_ns=$(awk -v name="${window}_start_ns" '$1 == "FIGURE" && $2 == name {print $3}' "$log" | tail -n 1)
  end_ns=$(awk -v name="${window}_end_ns" '$1 == "FIGURE" && $2 == name {print $3}' "$log" | tail -n 1)
  if ((status != 0)) || [[ $verdict != "BENCH PASS" ]]; then
    echo "activity: $run FAIL, the bench did not pass on the netlists (exit $status, ${verdict:-no verdict})"
    grep -E '^ERROR|%Error|error:' "$log" | head -n 5 | sed 's/^/    /'
    failed=1
    continue
  fi
  if [[ -z $start_ns || -z $end_ns ]]; then
    echo "activity: $run FAIL, the bench printed no ${window}_start_ns and ${window}_end_ns"
    failed=1
    continue
  fi
  echo "activity: $run window from $start_ns ns to $end_ns ns"

  # Run it again up to the window's end, recording the nets in the window
  "$simulator" "$files" "$build/cache" "$run" "$period_ns" \
    "$build/$run.nets.saif" "${start_ns}000" "${end_ns}000" "${cells[@]}" > "$build/$run.window.log" 2>&1
  if [[ ! -s $build/$run.nets.saif ]]; then
    echo "activity: $run FAIL, the simulator wrote no activity, see $build/$run.window.log"
    failed=1
    continue
  fi

  # Give each net's activity to the cell pins on it, which is what the power
  # analysis reads
  if ! "$python" - "$build/$run.nets.saif" "$top_netlist" "$slice_netlist" "$build/$run.saif" \
      "$((end_ns - start_ns))" <<'EOF'
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, "scripts")
from gated_share import STANDARD_CELL, expand, read_modules

source, top_path, slice_path, target, window_ns = sys.argv[1:6]
TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# Read the nets of each scope
stack = []
header = {}
nets = {}
tokens = TOKEN.findall(open(source).read())
position = 0
while position < len(tokens):
    token = tokens[position]
    if token == "(":
        keyword = tokens[position + 1]
        if keyword == "INSTANCE":
            stack.append(unescape(tokens[position + 2]))
            position += 3
            continue
        if keyword in ("TIMESCALE", "DURATION"):
            end = tokens.index(")", position)
            header[keyword] = " ".join(tokens[position + 2:end])
            position = end + 1
            continue
        if stack and keyword not in ("NET", "PORT", "SAIFILE") and tokens[position + 2] == "(":
            fields = {}
            position += 2
            while tokens[position] == "(":
                fields[tokens[position + 1]] = tokens[position + 2]
                position += 4
            scope = tuple(name for name in stack if name is not None)
            nets.setdefault(scope, {})[unescape(keyword)] = fields
            position += 1
            continue
        stack.append(None)
        position += 1
        continue
    if token == ")" and stack:
        stack.pop()
    position += 1
if "DURATION" not in header:
    sys.exit("activity: no DURATION in the activity file")
duration_ps = float(header["DURATION"]) * (1000 if header.get("TIMESCALE", "1 ps").endswith("ns") else 1)
print(f"activity: {len(nets)} scopes, window {duration_ps / 1000:.0f} ns recorded of {window_ns} ns")
if abs(duration_ps / 1000 - float(window_ns)) > 2.0:
    sys.exit("activity: the recorded window differs from the bench's")

# Find the cell pins on each net bit
modules = {"merlin_oit": read_modules(top_path)["merlin_oit"], "merlin_slice": read_modules(slice_path)["merlin_slice"]}
pins_of = {}
for name, module in modules.items():
    pins = {}
    for cell, instance, connections in module.instances:
        if cell == "merlin_slice":
            continue
        for pin, expression in connections.items():
            bits = expand(module, expression)
            for offset, bit in enumerate(bits):
                pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                pins.setdefault(bit, []).append((instance, pin_name))
    pins_of[name] = pins

# Write the pins' activity, one scope for the top and one for each slice
written = 0
missed = 0
with open(target, "w") as out:
    out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )\n")
    out.write(f"(TIMESCALE {header.get('TIMESCALE', '1 ps')})\n(DURATION {header['DURATION']})\n")
    out.write("(INSTANCE merlin_oit_tb\n(INSTANCE dut\n")
    scopes = [(("merlin_oit_tb", "dut"), "merlin_oit", None)]
    scopes += [(("merlin_oit_tb", "dut", f"u_slice{index}"), "merlin_slice", f"u_slice{index}") for index in range(8)]
    for scope, module, instance_name in scopes:
        scope_nets = nets.get(scope)
        if scope_nets is None:
            sys.exit(f"activity: no scope {'.'.join(scope)} in the activity file")
        by_instance = {}
        for net, fields in scope_nets.items():
            found = pins_of[module].get(net)
            if found is None:
                missed += 1
                continue
            for instance, pin in found:
                by_instance.setdefault(instance, []).append((pin, fields))
        if instance_name:
            out.write(f"(INSTANCE {escape(instance_name)}\n")
        else:
            ports = [net for net in scope_nets if net.split("[")[0] in modules[module].ports]
            out.write("(NET\n")
            for port in ports:
                fields = " ".join(f"({key} {value})" for key, value in scope_nets[port].items())
                out.write(f"({escape(port)} {fields})\n")
            out.write(")\n")
        for instance, pins in by_instance.items():
            out.write(f"(INSTANCE {escape(instance)}\n(NET\n")
            for pin, fields in pins:
                out.write(f"({escape(pin)} {' '.join(f'({key} {value})' for key, value in fields.items())})\n")
                written += 1
            out.write(")\n)\n")
        if instance_name:
            out.write(")\n")
    out.write(")\n)\n)\n")
print(f"activity: {written} cell pins written, {missed} nets with no cell pin")
EOF
  then
    echo "activity: $run FAIL, the activity could not be given to the pins"
    failed=1
    continue
  fi
  echo "activity: $run wrote $build/$run.saif"
done

if ((failed)); then
  echo "activity: FAIL, no activity for every window"
  exit 2
fi
echo "activity: done"
