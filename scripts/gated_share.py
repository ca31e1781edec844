#!/usr/bin/env python3
# Share of flip-flops behind clock gates

import argparse
import re
import sys
from collections import Counter

TOKEN = re.compile(
    r"(?P<skip>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<word>\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+)"
    r"|(?P<mark>\S)",
    re.S,
)
NET_DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.lastgroup != "skip":
            yield match.group(match.lastgroup)


def read_modules(path):
    stream = list(tokens(open(path, encoding="utf-8", errors="replace").read()))
    modules = {}
    position = 0

    def take_until(stop):
        nonlocal position
        start = position
        depth = 0
        while True:
            mark = stream[position]
            if depth == 0 and mark in stop:
                break
            depth += {"(": 1, "{": 1, "[": 1, ")": -1, "}": -1, "]": -1}.get(mark, 0)
            position += 1
        return stream[start:position]

    while position < len(stream):
        if stream[position] != "module":
            position += 1
            continue
        module = Module(stream[position + 1].lstrip("\\"))
        modules[module.name] = module
        position = stream.index(";", position) + 1
        while stream[position] != "endmodule":
            word = stream[position]
            position += 1

            # Declarations
            if word in NET_DECLARATIONS:
                width = None
                if stream[position] in ("wire", "reg", "logic", "signed"):
                    position += 1
                if stream[position] == "[":
                    msb, lsb = stream[position + 1], stream[position + 3]
                    width = (int(msb), int(lsb))
                    position += 5
                while True:
                    name = stream[position].lstrip("\\")
                    module.widths[name] = width
                    if word in ("input", "output", "inout"):
                        module.ports[name] = word
                    position += 1
                    if stream[position] == ";":
                        break
                    position += 1
                position += 1
                continue
            if word in ("parameter", "localparam", "specparam"):
                position = stream.index(";", position) + 1
                continue

            # Continuous assignments
            if word == "assign":
                while True:
                    target = take_until(("=",))
                    position += 1
                    source = take_until((",", ";"))
                    module.assigns.append((target, source))
                    position += 1
                    if stream[position - 1] == ";":
                        break
                continue

            # Instances
            cell = word.lstrip("\\")
            if stream[position] == "#":
                position += 1
                depth = 0
                while True:
                    depth += {"(": 1, ")": -1}.get(stream[position], 0)
                    position += 1
                    if depth == 0:
                        break
            name = stream[position].lstrip("\\")
            position += 1
            if stream[position] == "[":
                take_until(("(",))
            position += 1
            pins = {}
            while stream[position] != ")":
                if stream[position] == ",":
                    position += 1
                    continue
                if stream[position] == ".":
                    pin = stream[position + 1].lstrip("\\")
                    position += 3
                    pins[pin] = take_until((")",))
                    position += 1
                else:
                    pins[len(pins)] = take_until((",", ")"))
            position += 2
            module.instances.append((cell, name, pins))
        position += 1
    return modules


def expand(module, expression):
    """Bits of an expression, most significant first."""
    bits = []
    position = 0

    def term():
        nonlocal position
        word = expression[position]
        position += 1
        if word == "{":
            parts = []
            while expression[position] != "}":
                if expression[position] == ",":
                    position += 1
                    continue
                if expression[position].isdigit() and expression[position + 1] == "{":
                    count = int(expression[position])
                    position += 2
                    inner = []
                    while expression[position] != "}":
                        if expression[position] == ",":
                            position += 1
                            continue
                        inner += term()
                    position += 1
                    parts += inner * count
                else:
                    parts += term()
            position += 1
            return parts
        if "'" in word or word.isdigit():
            size = word.split("'")[0]
            return ["constant"] * (int(size) if size else 1)
        name = word.lstrip("\\")
        if position < len(expression) and expression[position] == "[":
            high = int(expression[position + 1])
            if expression[position + 2] == ":":
                low = int(expression[position + 3])
                position += 5
            else:
                low = high
                position += 3
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        width = module.widths.get(name)
        if width is None:
            return [name]
        step = -1 if width[0] >= width[1] else 1
        return [f"{name}[{index}]" for index in range(width[0], width[1] + step, step)]

    while position < len(expression):
        if expression[position] == ",":
            position += 1
            continue
        bits += term()
    return bits


def trace_clocks(module, black_boxes):
    # Index the drivers and the input pins of each net
    drivers = {}
    cells = {}
    inputs = {}
    for port, direction in module.ports.items():
        if direction == "input":
            for bit in expand(module, [port]):
                drivers[bit] = ("port", port)
    for target, source in module.assigns:
        for left, right in zip(expand(module, target), expand(module, source)):
            drivers[left] = ("assign", right)
    for cell, name, pins in module.instances:
        cells[name] = cell
        if not STANDARD_CELL.search(cell):
            continue
        for pin, expression in pins.items():
            bits = expand(module, expression)
            if pin in OUTPUT_PINS and bits:
                drivers[bits[0]] = ("cell", name)
            elif len(bits) == 1:
                inputs[(name, pin)] = bits[0]

    # Walk back from each clock net through buffers and inverters
    sources = {}

    def source_of(bit):
        path = []
        while bit not in sources:
            if bit in path:
                return ("loop", bit)
            path.append(bit)
            kind, item = drivers.get(bit, ("undriven", bit))
            if kind == "assign":
                if item == "constant":
                    sources[bit] = ("constant", "")
                    break
                bit = item
            elif kind == "cell":
                cell = cells[item]
                if CLOCK_GATE.match(cell):
                    sources[bit] = ("gated", item)
                elif BUFFER.match(cell) and (item, "A") in inputs:
                    bit = inputs[(item, "A")]
                else:
                    sources[bit] = ("logic", cell)
            else:
                sources[bit] = (kind, item)
        for step in path:
            sources[step] = sources[bit]
        return sources[bit]

    results = []
    for cell, name, pins in module.instances:
        if cell in black_boxes:
            continue
        if FLOP.match(cell) and STANDARD_CELL.search(cell):
            if "CLK" not in pins:
                results.append((name, ("unconnected", "")))
                continue
            bits = expand(module, pins["CLK"])
            results.append((name, source_of(bits[0]) if bits else ("unconnected", "")))
    return results


def unloaded_flops(module, black_boxes=()):
    """Flops whose every output bit reaches no input pin, assign or output port."""
    loaded = set()
    for port, direction in module.ports.items():
        if direction != "input":
            loaded.update(expand(module, [port]))
    for _, source in module.assigns:
        loaded.update(expand(module, source))
    for cell, _, pins in module.instances:
        standard = STANDARD_CELL.search(cell) and cell not in black_boxes
        for pin, expression in pins.items():
            if not standard or pin not in OUTPUT_PINS:
                loaded.update(expand(module, expression))
    spares = set()
    for cell, name, pins in module.instances:
        if cell in black_boxes or not (FLOP.match(cell) and STANDARD_CELL.search(cell)):
            continue
        outputs = [bit for pin, expression in pins.items() if pin in OUTPUT_PINS for bit in expand(module, expression)]
        if not any(bit in loaded for bit in outputs):
            spares.add(name)
    return spares


def group_of(name):
    register = re.sub(r"\$_\w+_$", "", name)
    register = re.sub(r"\[\d+\]", "[*]", register)
    return register.rsplit(".", 1)[0] if "." in register else register


def main():
    parser = argparse.ArgumentParser(description="share of each level's flip-flops behind its own clock gates")
    parser.add_argument("netlists", nargs="+", metavar="TOP=NETLIST", help="level and its flat Verilog netlist")
    parser.add_argument("--limit", type=float, default=90.0, help="lowest gated share in percent")
    parser.add_argument("--black-box", action="append", default=[], metavar="MODULE",
                        help="hardened block whose instances are left out")
    parser.add_argument("--show", type=int, default=12, help="groups of ungated flops to list")
    options = parser.parse_args()

    failed = False
    broken = False
    for argument in options.netlists:
        top, separator, path = argument.partition("=")
        if not separator:
            print(f"gated_share: {argument} is not TOP=NETLIST")
            broken = True
            continue

        # Read the level
        print(f"gated_share: reading {top} from {path}")
        try:
            modules = read_modules(path)
            if top not in modules:
                raise ValueError(f"no module {top} (found {', '.join(modules) or 'none'})")
            module = modules[top]
            nested = {cell for cell, _, _ in module.instances if cell in modules} - set(options.black_box)
            if nested:
                raise ValueError(f"not flat, instantiates {', '.join(sorted(nested))}")
            results = trace_clocks(module, set(options.black_box))
            spares = unloaded_flops(module, set(options.black_box))
        except (OSError, ValueError, IndexError) as error:
            print(f"gated_share: {top}: cannot read the netlist: {error}")
            broken = True
            continue
        boxes = sum(1 for cell, _, _ in module.instances if cell in options.black_box)
        if boxes:
            print(f"gated_share: {top}: left out {boxes} instances of {', '.join(options.black_box)}")
        if not results:
            print(f"gated_share: {top}: no flip-flops found")
            broken = True
            continue

        # Leave the spare flops out, found by their unloaded outputs
        print(f"gated_share: {top}: {len(spares)} spare flops with every output unloaded, left out of the share")
        print(f"FIGURE spare_flops {top} {len(spares)}")
        results = [(name, source) for name, source in results if name not in spares]
        if not results:
            print(f"gated_share: {top}: every flip-flop is a spare")
            broken = True
            continue

        # Sort the flops by what drives their clock
        reasons = Counter()
        gates = set()
        ungated = Counter()
        for name, (kind, item) in results:
            if kind == "gated":
                gates.add(item)
                reasons["gated"] += 1
            else:
                reasons[f"{kind} {item}".strip()] += 1
                ungated[group_of(name)] += 1
        total = len(results)
        share = 100.0 * reasons["gated"] / total
        print(f"gated_share: {top}: {total} flip-flops, {reasons['gated']} behind {len(gates)} clock gates")
        for reason, count in sorted(reasons.items()):
            if reason != "gated":
                print(f"gated_share: {top}: {count} clocked from {reason}")
        for group, count in ungated.most_common(options.show):
            print(f"gated_share: {top}:   {count:6d} ungated in {group}")

        # Judge the share
        print(f"FIGURE gated_flop_share_pct {top} {share:.1f}")
        if share < options.limit:
            print(f"gated_share: {top}: FAIL, {share:.1f}% gated is under {options.limit:g}%")
            failed = True
        else:
            print(f"gated_share: {top}: pass, {share:.1f}% gated")

    if broken:
        print("gated_share: FAIL, a netlist could not be judged")
        return 2
    if failed:
        return 1
    print("gated_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
