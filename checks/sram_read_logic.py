#!/usr/bin/env python3
"""Logic on both sides of the SRAMs, and how much of it scan reaches in test mode.

The read side is traced forward from every read-data pin of a level's SRAMs
through combinational cells to the flops, and split by whether a cell also
reaches a BIST flop, whose compare reads the SRAMs during BIST. The write
side is traced back from the SRAMs' other pins, clocks aside, to flops and
ports. With a test bypass in the netlist, a cell behind the read pins counts
as controlled where every path from a read pin into it passes a bypass
multiplexer, and a cell in front of the pins counts as observed where it
reaches a scan flop with test_mode held at 1.
"""

import argparse
import re
import sys

from netlist_files import ReadError, read_chain_file, read_netlist_strict, register_name

READ_PINS = {"fakeram_256x64": "rd_out", "fakeregfile_128x64": "rdata_out"}
CLOCK_PINS = {"clk", "wclk", "rclk"}
BLOCK = "pifo_slice"
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC|ICG)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
AND_OR = re.compile(r"^AO22x")
TIE = re.compile(r"^TIE(HI|LO)")


class CountError(Exception):
    pass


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


def trace(instances, outputs, bist_prefixes, blocked=frozenset()):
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
            if (index, pin) in blocked:
                continue
            cell, name, pins = instances[index]
            if SEQUENTIAL.match(cell) or cell in READ_PINS or cell == BLOCK:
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


def cells(count):
    return f"{count} cell{'' if count == 1 else 's'}"


def bit_ranges(bits):
    """[3, 4, 5, 9] as '3:5, 9'"""
    ranges = []
    for bit in sorted(bits):
        if ranges and bit == ranges[-1][1] + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ", ".join(f"{low}" if low == high else f"{low}:{high}" for low, high in ranges)


class Level:
    def __init__(self, path, outputs, chain_file, bist_prefixes, test_mode):
        self.outputs = outputs
        self.bist_prefixes = bist_prefixes
        self.instances, self.ports = read_netlist_strict(path)
        unknown = sorted({cell for cell, _, _ in self.instances if cell not in outputs and cell != BLOCK})
        if unknown:
            raise CountError(f"cells without LEF pins: {', '.join(unknown[:5])}")
        if test_mode not in self.ports or self.ports[test_mode] != "input":
            raise CountError(f"{path} has no input port {test_mode}")
        self.test_mode = test_mode

        self.driver = {}
        self.sinks = {}
        for index, (cell, name, pins) in enumerate(self.instances):
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs.get(cell, ()):
                        if net in self.driver:
                            raise CountError(f"net {net} has two drivers, {self.instances[self.driver[net][0]][1]} "
                                             f"and {name}")
                        self.driver[net] = (index, pin)
                    else:
                        self.sinks.setdefault(net, []).append((index, pin))

        chained = {flop for flops in read_chain_file(chain_file).values() for flop in flops}
        flops = {name: index for index, (cell, name, _) in enumerate(self.instances) if SEQUENTIAL.match(cell)}
        missing = sorted(chained - set(flops))
        if missing:
            raise CountError(f"{chain_file} names {len(missing)} flops that {path} lacks, first {missing[0]}")
        self.scan_flops = {flops[name] for name in chained}

    def kind(self, index):
        cell = self.instances[index][0]
        if cell in READ_PINS:
            return "sram"
        if cell == BLOCK:
            return "block"
        if SEQUENTIAL.match(cell):
            return "flop"
        return "logic"

    def inputs(self, index):
        cell, _, pins = self.instances[index]
        return [(pin, nets) for pin, nets in pins.items() if pin not in self.outputs.get(cell, ())]

    def is_bist(self, index):
        return any(self.instances[index][1].startswith(prefix) for prefix in self.bist_prefixes)

    # Test mode

    def test_mode_values(self):
        """Nets that only buffer or invert test_mode, with their value at test_mode = 1, and their cells"""
        values = {self.test_mode: 1}
        cells = set()
        frontier = [self.test_mode]
        while frontier:
            net = frontier.pop()
            for index, pin in self.sinks.get(net, []):
                cell, _, pins = self.instances[index]
                inverting = bool(INVERTER.match(cell))
                if pin != "A" or not (inverting or BUFFER.match(cell)):
                    continue
                cells.add(index)
                for out in pins.get("Y", []):
                    if out not in values:
                        values[out] = values[net] ^ inverting
                        frontier.append(out)
        return values, cells

    def bypass_multiplexers(self, values):
        """AO22 cells that pass an SRAM read pin on A1 with test_mode low, and B1 with it high"""
        found = set()
        for index, (cell, name, pins) in enumerate(self.instances):
            if not AND_OR.match(cell):
                continue
            nets = {pin: (pins.get(pin) or [None])[0] for pin in ("A1", "A2", "B1", "B2")}
            source = self.driver.get(nets["A1"])
            if source is None or self.instances[source[0]][0] not in READ_PINS:
                continue
            if source[1] != READ_PINS[self.instances[source[0]][0]]:
                continue
            if values.get(nets["A2"]) == 0 and values.get(nets["B2"]) == 1:
                found.add(index)
        return found

    # Write side

    def write_side(self):
        """Cells in front of the SRAMs' pins other than clocks, back to flops, SRAMs, blocks and ports

        Returns the cells, as {index: {(pin, bit)}} of the pins that each reaches, and the pin count.
        """
        reaches = {}
        pin_count = 0
        for cell, _, pins in self.instances:
            if cell not in READ_PINS:
                continue
            for pin, nets in pins.items():
                if pin in self.outputs[cell] or pin in CLOCK_PINS:
                    continue
                for position, net in enumerate(nets):
                    pin_count += 1
                    label = (pin, len(nets) - 1 - position)
                    for index in self.reaching([net]):
                        reaches.setdefault(index, set()).add(label)
        return reaches, pin_count

    def observers(self, bist):
        """Nets on the D pins of the scan flops, of BIST or the others"""
        return [net for index in self.scan_flops if self.is_bist(index) == bist
                for net in self.instances[index][2].get("D", [])]

    def reaching(self, start, multiplexers=frozenset(), through_bypass=False, stop=frozenset()):
        """Cells that reach the nets of start through logic, where a bypass multiplexer passes B1 alone or nothing

        The walk ends at the cells of stop, which it leaves out.
        """
        cells = set()
        stack = list(start)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or self.kind(source[0]) != "logic" or source[0] in stop:
                continue
            index = source[0]
            cells.add(index)
            if index in multiplexers:
                if through_bypass:
                    stack.extend(self.instances[index][2].get("B1", []))
                continue
            for _, input_nets in self.inputs(index):
                stack.extend(input_nets)
        return cells


def count(level):
    instances = level.instances
    values, select_cells = level.test_mode_values()
    multiplexers = level.bypass_multiplexers(values)
    named = {index for index, (_, name, _) in enumerate(instances) if ".bypass_mux_" in name}

    start, cone, reached, bist_cells = trace(instances, level.outputs, level.bist_prefixes)
    if not start:
        raise CountError("no SRAM read-data net")
    blocked = {(index, "A1") for index in multiplexers}
    _, uncontrolled, _, _ = trace(instances, level.outputs, level.bist_prefixes, blocked)
    read_only_to_multiplexers = sum(
        1 for net in start if level.sinks.get(net) and all(
            index in multiplexers and pin == "A1" for index, pin in level.sinks[net]))

    writes, pin_count = level.write_side()
    direct = level.reaching(level.observers(False) + level.observers(True), multiplexers, False)
    bypass = level.reaching(level.observers(False), multiplexers, True)
    bist_bypass = level.reaching(level.observers(True), multiplexers, True)
    observed = {index for index in writes if index in direct or index in bypass}

    # Cells between the SRAMs' pins and the multiplexers' B1 inputs, such as the folds
    folds = level.reaching([net for index in multiplexers for net in instances[index][2].get("B1", [])], stop=writes)
    select_tree = set()
    stack = [net for index in multiplexers for pin in ("A2", "B2") for net in instances[index][2].get(pin, [])]
    while stack:
        source = level.driver.get(stack.pop())
        if source and source[0] in select_cells and source[0] not in select_tree:
            select_tree.add(source[0])
            stack.extend(instances[source[0]][2].get("A", []))

    # Reasons for the cells in front of the pins that nothing observes
    unobserved = {}
    for index in writes:
        if index in observed:
            continue
        if TIE.match(instances[index][0]):
            reason = "tie"
        elif index in bist_bypass:
            reason = "bist"
        else:
            reason = "none"
        key = (reason, " and ".join(sorted({pin for pin, _ in writes[index]})))
        group = unobserved.setdefault(key, [0, set()])
        group[0] += 1
        group[1].update(writes[index])

    groups = {}
    for index, pin in reached:
        register = register_name(instances[index][1])
        key = re.sub(r"\[\d+\]", "[]", register) + f" ({pin})"
        groups[key] = groups.get(key, 0) + 1
    return {
        "start": start, "cone": cone, "reached": reached, "bist": bist_cells, "groups": groups,
        "controlled": cone - uncontrolled, "uncontrolled": uncontrolled & cone,
        "read_only_to_multiplexers": read_only_to_multiplexers,
        "bypassed_bits": len({instances[index][2]["A1"][0] for index in multiplexers}),
        "multiplexers": multiplexers, "named_not_acting": sorted(instances[index][1] for index in named - multiplexers),
        "folds": folds, "folds_observed": folds & bypass, "select_tree": select_tree,
        "writes": writes, "pin_count": pin_count, "observed": observed, "unobserved": unobserved,
    }


def print_level(name, result):
    cone, bist = result["cone"], result["bist"]
    print(f"{name}: {len(result['start'])} read-data nets, {len(cone)} cells between them and "
          f"{len(result['reached'])} flop or block pins; {len(bist)} of the cells also reach a BIST flop, "
          f"{len(cone) - len(bist)} reach only functional flops")
    for key, value in sorted(result["groups"].items()):
        print(f"  {key}: {value}")
    print(f"{name}: {result['pin_count']} SRAM input pins other than clocks, {len(result['writes'])} cells in front "
          f"of them back to flops and ports; {len(result['observed'])} of the cells observed by a scan flop in "
          f"test mode")
    if result["multiplexers"] or result["named_not_acting"]:
        print(f"{name}: test bypass of {result['bypassed_bits']} read bits in {len(result['multiplexers'])} "
              f"multiplexers, {len(result['folds'])} cells on their B inputs, {len(result['select_tree'])} buffers "
              f"and inverters of test_mode; {len(result['controlled'])} cells behind the read pins controlled from "
              f"scan")
    for cell in result["named_not_acting"][:10]:
        print(f"  NOT A BYPASS {cell}: named as a bypass multiplexer, but does not pass an SRAM read pin on A1 "
              f"with test_mode low and B1 with test_mode high")
    if len(result["named_not_acting"]) > 10:
        print(f"  ... {len(result['named_not_acting']) - 10} more")


def print_table(name, columns):
    rows = [
        ("read side: cells behind the read pins", lambda r: len(r["cone"])),
        ("  controlled from scan in test mode", lambda r: len(r["controlled"])),
        ("  also reaching a BIST flop", lambda r: len(r["bist"])),
        ("write side: cells in front of the input pins", lambda r: len(r["writes"])),
        ("  observed by a scan flop in test mode", lambda r: len(r["observed"])),
        ("bypass multiplexers", lambda r: len(r["multiplexers"])),
        ("  cells on their B inputs, observed", lambda r: f"{len(r['folds'])}, {len(r['folds_observed'])}"),
        ("  buffers and inverters of test_mode", lambda r: len(r["select_tree"])),
    ]
    width = max(len(label) for label, _ in rows) + 2
    print(f"{name:<{width}}" + "".join(f"{label:>14}" for label, _ in columns))
    for label, value in rows:
        print(f"{label:<{width}}" + "".join(f"{value(result):>14}" for _, result in columns))


def print_untested(name, label, result):
    print(f"{name}, {label}: untested by scan in test mode")
    if result["multiplexers"]:
        print(f"  the SRAM arrays, and the wires of {result['read_only_to_multiplexers']} read pins that go to "
              f"bypass multiplexers alone: BIST only")
        print(f"  the A inputs of {len(result['multiplexers'])} bypass multiplexers, held off by test_mode: "
              f"BIST only")
        print(f"  {len(result['select_tree'])} buffers and inverters of test_mode: held at one value, so scan "
              f"sees one stuck-at fault of each and BIST the other")
    else:
        print(f"  the SRAM arrays and their read pins: BIST only")
    if result["uncontrolled"]:
        print(f"  {cells(len(result['uncontrolled']))} behind the read pins with a path from a read pin that "
              f"passes no bypass multiplexer: unknown in scan")
    if result["folds"] and len(result["folds_observed"]) < len(result["folds"]):
        unseen = len(result["folds"]) - len(result["folds_observed"])
        print(f"  {cells(unseen)} on the multiplexers' B inputs that {'reaches' if unseen == 1 else 'reach'} no "
              f"functional scan flop")
    for (reason, pins), (count, bits) in sorted(result["unobserved"].items(), key=lambda item: -item[1][0]):
        by_pin = {}
        for pin, bit in bits:
            by_pin.setdefault(pin, set()).add(bit)
        detail = ", ".join(f"{pin}[{bit_ranges(pin_bits)}]" for pin, pin_bits in sorted(by_pin.items()))
        verb = "reaches" if count == 1 else "reach"
        if reason == "tie":
            print(f"  {count} tie cell{'' if count == 1 else 's'} on {detail}, which no scan flop observes: BIST only")
        elif reason == "bist":
            print(f"  {cells(count)} in front of {detail} that {verb} only BIST flops through the bypass")
        else:
            print(f"  {cells(count)} in front of {detail} that {verb} no scan flop")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", action="append", required=True, help="NAME=NETLIST")
    parser.add_argument("--bypass", action="append", default=[], help="NAME=NETLIST with the test bypass")
    parser.add_argument("--chains", action="append", required=True, help="NAME=CHAIN_FILE of the level's own flops")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bist", nargs="+", required=True, help="name prefixes of the BIST flops")
    parser.add_argument("--test-mode", default="test_mode")
    arguments = parser.parse_args()

    outputs = read_directions(arguments.lef)
    if not outputs:
        print("SRAM READ LOGIC FAIL: no output pins in the LEF files")
        return 1
    chains = dict(item.split("=", 1) for item in arguments.chains)
    bypass = dict(item.split("=", 1) for item in arguments.bypass)
    names = [level.partition("=")[0] for level in arguments.level]
    for name in sorted(set(bypass) - set(names)):
        print(f"SRAM READ LOGIC FAIL: {name}: a netlist with the bypass, but no --level of that name")
        return 1
    for level in arguments.level:
        name, _, path = level.partition("=")
        columns = []
        for netlist in [path] + ([bypass[name]] if name in bypass else []):
            label = re.sub(r"\.v$", "", netlist.rsplit("/", 1)[-1])
            try:
                if name not in chains:
                    raise CountError("no chain file")
                result = count(Level(netlist, outputs, chains[name], arguments.bist, arguments.test_mode))
            except (CountError, ReadError, OSError) as error:
                print(f"SRAM READ LOGIC FAIL: {name}: {error}")
                return 1
            if name in bypass:
                print(f"{name}, {label} ({netlist})")
            print_level(name, result)
            columns.append((label, result))
        print()
        print_table(name, columns)
        for label, result in columns:
            print_untested(name, label, result)
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
