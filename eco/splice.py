#!/usr/bin/env python3
"""Put the ECO's new wires into the connected top's DEF"""

import argparse
import re
import sys


def sections(path):
    """The DEF's lines, and its NETS entries by name with their line spans"""
    lines = open(path).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*-\s+(\S+)", lines[index])
        if not match:
            sys.exit(f"splice: unparsed line {index + 1} of {path}: {lines[index]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1).replace("\\", "")] = (first, index + 1)
        index += 1
    return lines, entries


def block(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END " + name))
    return lines[start:end + 1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--connected", required=True, help="DEF with the new connections and the old wires")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session that routed the changed nets")
    parser.add_argument("--plan", required=True, help="the stage's plan, for its list of nets")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    plan = open(options.plan).read()
    nets_block = re.search(r"set eco_nets \{(.*?)\n\}", plan, re.S).group(1)
    nets = [name.replace("\\", "") for name in re.findall(r"\{(\S+)\}", nets_block)]

    connected, connected_entries = sections(options.connected)
    routed, routed_entries = sections(options.routed)

    # The router must not have needed vias that the top lacks
    if block(connected, "VIAS") != block(routed, "VIAS"):
        sys.exit("splice: the routed DEF defines other vias than the connected one")

    replacements = {}
    for name in nets:
        if name not in connected_entries or name not in routed_entries:
            sys.exit(f"splice: net {name} is missing from a DEF")
        first, last = routed_entries[name]
        entry = routed[first:last]
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"splice: net {name} has no wires in {options.routed}")
        replacements[connected_entries[name][0]] = (connected_entries[name][1], entry)

    output = []
    index = 0
    while index < len(connected):
        if index in replacements:
            end, entry = replacements[index]
            output.extend(entry)
            index = end
        else:
            output.append(connected[index])
            index += 1
    with open(options.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"splice: {len(replacements)} nets take their new wires, written to {options.out}")


if __name__ == "__main__":
    main()
