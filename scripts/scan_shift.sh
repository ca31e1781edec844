#!/usr/bin/env bash
# Scan shift through every chain

set -u
cd "$(dirname "$0")/.."

simulator="${SCAN_SIM:-$(ls tools/*_xcheck.sh 2> /dev/null | head -n 1)}"
kit="${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell"
read -r -a cells <<< "${CELL_MODELS:-$(echo "$kit"/asap7sc7p5t_*.v) $kit/empty.v build/cells/asap7_lvt_slvt.v}"
slice_netlist="${SLICE_FINAL:-build/merlin_slice/final/merlin_slice.v}"
top_netlist="${TOP_FINAL:-build/merlin_oit/final/merlin_oit.v}"
build="${SCAN_BUILD:-build/scan}"
python="${PYTHON:-python3}"
mkdir -p "$build"

# Fail on a missing input
missing=0
for input in "$slice_netlist" "$top_netlist" "${cells[@]}" tb/models/fakeram_256x128.sv tb/scan_shift_tb.sv; do
  if [[ ! -r $input ]]; then
    echo "scan: cannot run, $input is missing"
    missing=1
  fi
done
if ((missing)); then
  echo "scan: FAIL, no netlist to shift"
  exit 2
fi

# Trace each chain from scan_in to scan_out. A chain that splits, ends
# nowhere or leaves a used flop out fails here, and the rest are shifted.
# A flop whose every output is unloaded is a spare and needs no chain.
echo "scan: tracing chains in $top_netlist and $slice_netlist"
"$python" - "$top_netlist" "$slice_netlist" "$build/scan_chains.svh" <<'EOF'
import re
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, "scripts")
from gated_share import BUFFER, FLOP, OUTPUT_PINS, STANDARD_CELL, expand, read_modules, unloaded_flops

CHAINS = 40
SLICE_CHAINS = 4
SHOW = 20
INVERTER = re.compile(r"^(INV|CKINV)")
top_path, slice_path, header_path = sys.argv[1:4]


class Level:
    def __init__(self, module, blocks):
        self.module = module
        self.cells = {}
        self.outputs = defaultdict(dict)
        self.loads = defaultdict(list)
        self.block_outputs = {}
        for target, source in module.assigns:
            for left, right in zip(expand(module, target), expand(module, source)):
                self.loads[right].append(("assign", left, None))
        for port, direction in module.ports.items():
            if direction == "output":
                for bit in expand(module, [port]):
                    self.loads[bit].append(("port", bit, None))
        for cell, name, pins in module.instances:
            self.cells[name] = cell
            for pin, expression in pins.items():
                bits = expand(module, expression)
                if cell in blocks:
                    for offset, bit in enumerate(bits):
                        index = len(bits) - 1 - offset
                        if pin == "scan_in":
                            self.loads[bit].append(("block", name, index))
                        elif pin == "scan_out":
                            self.block_outputs[(name, index)] = bit
                elif STANDARD_CELL.search(cell) and len(bits) == 1:
                    if pin in OUTPUT_PINS:
                        self.outputs[name][pin] = bits[0]
                    else:
                        self.loads[bits[0]].append(("cell", name, pin))
        flops = {name for name, cell in self.cells.items() if FLOP.match(cell) and STANDARD_CELL.search(cell)}
        self.spares = unloaded_flops(module, blocks) & flops
        self.flops = flops - self.spares

    def next_stops(self, bit):
        """Scan inputs reached from a net through buffers and inverters."""
        stops = []
        stack = [(bit, 0)]
        seen = set()
        while stack:
            bit, parity = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for kind, item, pin in self.loads.get(bit, []):
                if kind == "assign":
                    stack.append((item, parity))
                elif kind == "port" and item.startswith("scan_out["):
                    stops.append((("port", item), parity))
                elif kind == "block":
                    stops.append((("block", item, pin), parity))
                elif kind == "cell":
                    cell = self.cells[item]
                    if item in self.flops and pin == "SI":
                        stops.append((("flop", item), parity))
                    elif BUFFER.match(cell) and pin == "A" and "Y" in self.outputs[item]:
                        stack.append((self.outputs[item]["Y"], parity ^ bool(INVERTER.match(cell))))
        return stops


def trace(level, chain, block_chain, visited):
    bit = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    length = 0
    parity = 0
    while True:
        stops = level.next_stops(bit)
        if len(stops) != 1:
            where = "the port" if length == 0 else f"flop {length}"
            return None, f"{'ends' if not stops else 'splits'} after {where} ({bit})"
        stop, inverted = stops[0]
        parity ^= inverted
        if stop[0] == "port":
            if stop[1] != end:
                return None, f"comes out at {stop[1]}"
            return (length, parity), ""
        if stop[0] == "block":
            inner = block_chain(stop[2])
            if inner is None:
                return None, f"breaks inside {stop[1]}"
            length += inner[0]
            parity ^= inner[1]
            bit = level.block_outputs.get((stop[1], stop[2]))
            if bit is None:
                return None, f"{stop[1]} scan_out[{stop[2]}] is unconnected"
            continue
        name = stop[1]
        if name in visited:
            return None, f"meets {name} twice"
        visited.add(name)
        length += 1
        outputs = level.outputs[name]
        if "QN" in outputs:
            bit = outputs["QN"]
            parity ^= 1
        elif "Q" in outputs:
            bit = outputs["Q"]
        else:
            return None, f"ends at {name}, whose output is unconnected"


def report(top, level, visited):
    """List the spare flops apart and name each used flop that no chain reaches."""
    left_out = sorted(level.flops - visited)
    own = "own flops" if top == "merlin_oit" else "flops"
    print(f"scan: {top}: {len(visited)} {own} on chains, {len(left_out)} used on none, "
          f"{len(level.spares)} spares off the chains")
    for name in sorted(level.spares)[:SHOW]:
        print(f"scan: {top}:   spare {name}")
    for name in left_out[:SHOW]:
        print(f"scan: {top}:   {name} drives logic and is on no chain")
    if len(left_out) > SHOW:
        print(f"scan: {top}:   and {len(left_out) - SHOW} more used flops on no chain")
    print(f"FIGURE scan_flops_unchained {top} {len(left_out)}")
    print(f"FIGURE scan_spare_flops {top} {len(level.spares)}")


broken = 0
try:
    slice_module = read_modules(slice_path)["merlin_slice"]
    top_module = read_modules(top_path)["merlin_oit"]
except (OSError, KeyError, ValueError, IndexError) as error:
    print(f"scan: cannot read the netlists: {error}")
    sys.exit(2)

# Trace the slice chains once
slice_level = Level(slice_module, set())
slice_visited = set()
slice_chains = {}
for chain in range(SLICE_CHAINS):
    result, problem = trace(slice_level, chain, lambda index: None, slice_visited)
    slice_chains[chain] = result
    if result is None:
        print(f"scan: merlin_slice chain {chain} {problem}")
        broken += 1
    else:
        print(f"scan: merlin_slice chain {chain}: {result[0]} flops, {'inverting' if result[1] else 'not inverting'}")
report("merlin_slice", slice_level, slice_visited)

# Trace the top chains through the slice instances
top_level = Level(top_module, {"merlin_slice"})
top_visited = set()
lengths = []
inverts = []
traced = []
for chain in range(CHAINS):
    result, problem = trace(top_level, chain, lambda index: slice_chains.get(index), top_visited)
    if result is None:
        print(f"scan: merlin_oit chain {chain} {problem}")
        broken += 1
        result = (0, 0)
    traced.append(problem == "")
    lengths.append(result[0])
    inverts.append(result[1])
report("merlin_oit", top_level, top_visited)
print(f"FIGURE scan_longest_chain merlin_oit {max(lengths)}")
if slice_level.flops - slice_visited or top_level.flops - top_visited:
    broken += 1

# Write the chains for the testbench
with open(header_path, "w") as header:
    header.write("localparam int CHAIN_LENGTH [SCAN_CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
    header.write("localparam bit [SCAN_CHAINS-1:0] CHAIN_INVERTS = %d'b%s;\n"
                 % (CHAINS, "".join(str(int(value)) for value in reversed(inverts))))
    header.write("localparam bit [SCAN_CHAINS-1:0] CHAIN_TRACED = %d'b%s;\n"
                 % (CHAINS, "".join(str(int(value)) for value in reversed(traced))))
sys.exit(1 if broken else 0)
EOF
trace_status=$?
if ((trace_status > 1)); then
  echo "scan: FAIL, the chains could not be traced"
  exit 2
fi

# Shift a pattern through every traced chain
files="$build/files.f"
log="$build/shift.log"
printf '%s\n' "+incdir+$build" "$slice_netlist" "$top_netlist" tb/models/fakeram_256x128.sv tb/scan_shift_tb.sv > "$files"
echo "scan: shifting, log in $log"
"$simulator" scan_shift_tb "$files" "$build/cache" "${cells[@]}" > "$log" 2>&1
status=$?
grep -E '^scan: shifting' "$log"
grep -E '^scan: chain [0-9]+ (FAIL|not)' "$log" | head -n 20
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$log" | tail -n 1)
failed_chains=$(grep -cE '^scan: chain [0-9]+ (FAIL|not)' "$log")
passed_chains=$(grep -cE '^scan: chain [0-9]+ ok' "$log")
echo "FIGURE scan_chains_passed merlin_oit $passed_chains"

# Judge
if [[ -z $verdict ]]; then
  echo "scan: FAIL, the shift ended without a verdict (exit $status)"
  tail -n 20 "$log" | sed 's/^/    /'
  exit 2
fi
if ((trace_status != 0)); then
  echo "scan: FAIL, the trace found a broken chain or a used flop on none ($passed_chains of 40 chains shift cleanly)"
  exit 1
fi
if ((status != 0 || failed_chains != 0)) || [[ $verdict != "SCAN PASS" ]]; then
  echo "scan: FAIL, $passed_chains of 40 chains shift cleanly"
  exit 1
fi
echo "scan: PASS, all 40 chains shift cleanly"
