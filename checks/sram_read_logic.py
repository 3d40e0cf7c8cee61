#!/usr/bin/env python3
"""Logic between the SRAMs' read data and the flops that capture it.

Traces each level's routed netlist forward from every read-data pin of its
SRAMs through combinational cells to the flops, and splits the cells by
whether they also reach a BIST flop, whose compare reads the SRAMs during
BIST.
"""

import argparse
import re
import sys

from netlist_files import ReadError, read_netlist

READ_PINS = {"fakeram_256x64": "rd_out", "fakeregfile_128x64": "rdata_out"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC|ICG)")


def read_directions(lef_files):
    outputs = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs.setdefault(macro, set()).add(pin)
    return outputs


def trace(instances, outputs, bist_prefixes):
    sinks = {}
    for index, (cell, _, pins) in enumerate(instances):
        for pin, nets in pins.items():
            if pin in outputs.get(cell, ()):
                continue
            for net in nets:
                sinks.setdefault(net, []).append((index, pin))

    start = [net for cell, _, pins in instances if cell in READ_PINS for net in pins.get(READ_PINS[cell], [])]
    cone = set()
    reached_flops = set()
    frontier = list(start)
    seen_nets = set(start)
    feeds = {}
    while frontier:
        net = frontier.pop()
        for index, pin in sinks.get(net, []):
            cell, name, pins = instances[index]
            if SEQUENTIAL.match(cell) or cell in READ_PINS or cell == "pifo_slice":
                reached_flops.add((index, pin))
                continue
            cone.add(index)
            for out_pin in outputs.get(cell, ()):
                for out_net in pins.get(out_pin, []):
                    feeds.setdefault(index, set()).add(out_net)
                    if out_net not in seen_nets:
                        seen_nets.add(out_net)
                        frontier.append(out_net)

    # Cells of the cone that reach a BIST flop, traced back from those flops
    driver = {}
    for index in cone:
        for net in feeds.get(index, ()):
            driver[net] = index
    bist_cells = set()
    stack = []
    for index, pin in reached_flops:
        cell, name, pins = instances[index]
        if any(name.startswith(prefix) for prefix in bist_prefixes):
            stack.extend(pins.get(pin, []))
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited or net not in driver:
            continue
        visited.add(net)
        index = driver[net]
        bist_cells.add(index)
        cell, _, pins = instances[index]
        for pin, nets in pins.items():
            if pin not in outputs.get(cell, ()):
                stack.extend(nets)
    return start, cone, reached_flops, bist_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", action="append", required=True, help="NAME=NETLIST")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bist", nargs="+", required=True, help="name prefixes of the BIST flops")
    arguments = parser.parse_args()

    outputs = read_directions(arguments.lef)
    if not outputs:
        print("SRAM READ LOGIC FAIL: no output pins in the LEF files")
        return 1
    for level in arguments.level:
        name, _, path = level.partition("=")
        try:
            instances = read_netlist(path)
        except (ReadError, OSError) as error:
            print(f"SRAM READ LOGIC FAIL: {name}: {error}")
            return 1
        unknown = sorted({cell for cell, _, _ in instances if cell not in outputs and cell != "pifo_slice"})
        if unknown:
            print(f"SRAM READ LOGIC FAIL: {name}: cells without LEF pins: {', '.join(unknown[:5])}")
            return 1
        start, cone, reached, bist_cells = trace(instances, outputs, arguments.bist)
        if not start:
            print(f"SRAM READ LOGIC FAIL: {name}: no SRAM read-data net")
            return 1
        groups = {}
        for index, pin in reached:
            register = re.sub(r"\$_[A-Z0-9_]+_$", "", instances[index][1])
            key = re.sub(r"\[\d+\]", "[]", register) + f" ({pin})"
            groups[key] = groups.get(key, 0) + 1
        print(f"{name}: {len(start)} read-data nets, {len(cone)} cells between them and {len(reached)} flop "
              f"or block pins; {len(bist_cells)} of the cells also reach a BIST flop, "
              f"{len(cone) - len(bist_cells)} reach only functional flops")
        for key, count in sorted(groups.items()):
            print(f"  {key}: {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
