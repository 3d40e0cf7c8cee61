#!/usr/bin/env python3
"""Scan capture check of the block's netlists against its RTL.

`prepare` maps every scan flop of the chain files to one register bit of the
RTL, by its name and the register list that an elaboration of the RTL gives,
and writes the patterns and the tables that both simulations include.
`judge` compares what the netlist unloaded with what the RTL captured.
"""

import argparse
import json
import random
import re
import sys

from netlist_files import FLOP_CELL, ReadError, read_chain_file, read_netlist, register_name

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
              "$dffsre"}
SLICES = 4
SLICE_PINS = 4
MACROS = ("fakeram_256x64", "fakeregfile_128x64")
MACRO_OUTPUT = {"fakeram_256x64": "rd_out", "fakeregfile_128x64": "rdata_out"}

# Primary inputs of a pattern, first name in the highest bits
PATTERN_INPUTS = [("trst_n", 1), ("rst_n", 1), ("tdi", 1), ("tms", 1), ("deq_ready", 4), ("enq_valid", 4),
                  ("enq3_desc", 64), ("enq2_desc", 64), ("enq1_desc", 64), ("enq0_desc", 64)]
INPUT_BITS = sum(width for _, width in PATTERN_INPUTS)
# Asserted in about one pattern in eight, so that most captures reach the logic behind the resets
RESET_LOW_CHANCE = 1 / 8

CAUSES = {
    "sram_read_data": "captures an SRAM's read data, whose array content is unknown",
}


class CheckError(Exception):
    pass


def top_chains(top_file, slice_file):
    """Chains of the top as (name, pin, level, flop names), slice s on pins 4s to 4s+3"""
    chains = []
    slice_chains = read_chain_file(slice_file)
    for slice_index in range(SLICES):
        for index in sorted(slice_chains):
            scope = f"u_slice{slice_index}."
            chains.append((f"u_slice{slice_index} chain {index}", SLICE_PINS * slice_index + index, "slice",
                           [scope + flop for flop in slice_chains[index]]))
    own = read_chain_file(top_file)
    for index in sorted(own):
        chains.append((f"chain {index}", index, "top", own[index]))
    pins = [chain[1] for chain in chains]
    if len(set(pins)) != len(pins):
        raise CheckError(f"two chains share a scan pin: {pins}")
    return chains


# Netlists

def netlist_instances(path):
    """Flops and SRAMs of a flat netlist as {instance name: cell}"""
    return {name: cell for cell, name, _ in read_netlist(path) if cell in MACROS or FLOP_CELL.match(cell)}


# RTL registers

def rtl_registers(json_path, macro_paths):
    """Register bits of the elaborated RTL as {name: (target, width, bit, key)}

    A target is the variable or array word that a simulation writes whole, and
    names that alias one flop share its key. Bits of the SRAMs' behavioural
    models are left out.
    """
    with open(json_path) as handle:
        design = json.load(handle)
    modules = design["modules"]
    if len(modules) != 1:
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise CheckError(f"{json_path}: expected one flattened top module, found {sorted(modules)}")
        module = modules[tops[0]]
    else:
        module = next(iter(modules.values()))

    flop_bits = set()
    registers = {}
    for cell in module["cells"].values():
        if cell["type"] in FLOP_TYPES:
            flop_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
        elif cell["type"] == "$mem_v2":
            parameters = cell["parameters"]
            memory = parameters["MEMID"].lstrip("\\")
            size = int(parameters["SIZE"], 2)
            width = int(parameters["WIDTH"], 2)
            offset = int(parameters["OFFSET"], 2)
            for word in range(offset, offset + size):
                target = f"{memory}[{word}]"
                for bit in range(width):
                    registers[f"{target}[{bit}]"] = (target, width, bit, f"{target}[{bit}]")

    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        bits = net["bits"]
        width = len(bits)
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        for position, bit in enumerate(bits):
            if bit not in flop_bits:
                continue
            index = offset + (width - 1 - position if upto else position)
            registers[f"{name}[{index}]"] = (name, width, position, bit)
            if width == 1 and offset == 0:
                registers[name] = (name, width, position, bit)

    inside_macro = [name for name in registers if any(name.startswith(path + ".") for path in macro_paths)]
    for name in inside_macro:
        del registers[name]
    return registers


def escaped_path(name):
    """A flat netlist instance name below its level's scope, as a hierarchical reference"""
    match = re.fullmatch(r"(u_slice\d+)\.(.+)", name)
    if match:
        return f"{match.group(1)}.\\{match.group(2)} "
    return f"\\{name} "


# Masks

def read_masks(path):
    masks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 2)
            if len(fields) < 3:
                raise CheckError(f"{path}:{number}: a mask needs a pattern, a cause and a reason: {text}")
            pattern, cause, reason = fields
            if cause not in CAUSES:
                raise CheckError(f"{path}:{number}: unknown cause {cause}; known: {', '.join(sorted(CAUSES))}")
            # Only * and ? are wildcards, so brackets stand for themselves
            expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
            masks.append({"pattern": pattern, "regex": re.compile(expression), "cause": cause, "reason": reason,
                          "line": number, "matches": 0})
    return masks


def parse_weights(items):
    """Chances of a 1 other than a half, from PATTERN=CHANCE items"""
    weights = []
    for item in items:
        pattern, _, chance = item.rpartition("=")
        try:
            chance = float(chance)
        except ValueError:
            raise CheckError(f"weight {item}: needs PATTERN=CHANCE")
        if not pattern or not 0.0 < chance < 1.0:
            raise CheckError(f"weight {item}: needs a pattern and a chance between 0 and 1")
        expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
        weights.append({"pattern": pattern, "regex": re.compile(expression), "chance": chance, "matches": 0})
    return weights


# Prepare

def prepare(arguments):
    chains = top_chains(arguments.top_chains, arguments.slice_chains)

    instances = netlist_instances(arguments.top_netlist)
    slice_instances = netlist_instances(arguments.slice_netlist)
    for slice_index in range(SLICES):
        for name, cell in slice_instances.items():
            instances[f"u_slice{slice_index}.{name}"] = cell
    macros = {name: cell for name, cell in instances.items() if cell in MACROS}
    if not macros:
        raise CheckError("no SRAM instance found in the netlists")

    registers = rtl_registers(arguments.rtl_json, list(macros))

    # Every scan flop to one register bit
    entries = []
    seen = {}
    chained = set()
    for chain_number, (chain_name, pin, level, flops) in enumerate(chains):
        for position, flop in enumerate(flops):
            if flop not in instances:
                raise CheckError(f"{chain_name} position {position}: {flop} is not a flop of the netlists")
            if not instances[flop].startswith("SDF"):
                raise CheckError(f"{chain_name} position {position}: {flop} is a {instances[flop]}, not a scan flop")
            chained.add(flop)
            register = register_name(flop)
            if register not in registers:
                raise CheckError(f"{chain_name} position {position}: {flop} names no register bit of the RTL "
                                 f"({register})")
            target, width, bit, key = registers[register]
            if key in seen:
                raise CheckError(f"{flop} and {seen[key]} map to the same register bit {register}")
            seen[key] = flop
            entries.append({"chain": chain_number, "position": position, "level": level, "flop": flop,
                            "register": register, "target": target, "width": width, "bit": bit})

    # Flops and register bits off the chains
    off_chain_flops = sorted(name for name, cell in instances.items() if cell not in MACROS and name not in chained)
    off_chain_registers = {}
    for name, (_, _, _, key) in registers.items():
        if key not in seen and (key not in off_chain_registers or len(name) < len(off_chain_registers[key])):
            off_chain_registers[key] = name
    off_chain_registers = sorted(off_chain_registers.values())

    # Chances of a 1 other than a half
    chance = {}
    weights = parse_weights(arguments.weight)
    for entry in entries:
        for weight in weights:
            if weight["regex"].fullmatch(entry["register"]):
                chance[(entry["chain"], entry["position"])] = weight["chance"]
                weight["matches"] += 1
                break
    for weight in weights:
        if weight["matches"] == 0:
            raise CheckError(f"weight {weight['pattern']} matches no scan flop")

    rng = random.Random(arguments.seed)
    max_length = max(len(chain[3]) for chain in chains)
    with open(f"{arguments.out}/load.txt", "w") as handle:
        for _ in range(arguments.patterns):
            for number, chain in enumerate(chains):
                bits = [int(rng.random() < chance[(number, position)]) if (number, position) in chance
                        else rng.randrange(2) for position in range(len(chain[3]))]
                bits += [0] * (max_length - len(chain[3]))
                # position 0 is the lowest bit, and the line is written highest bit first
                handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    with open(f"{arguments.out}/inputs.txt", "w") as handle:
        for _ in range(arguments.patterns):
            value = 0
            for name, width in PATTERN_INPUTS:
                if name in ("trst_n", "rst_n"):
                    field = 0 if rng.random() < RESET_LOW_CHANCE else 1
                else:
                    field = rng.getrandbits(width)
                value = (value << width) | field
            handle.write(f"{value:0{(INPUT_BITS + 3) // 4}x}\n")

    # Tables of both benches
    lines = [f"localparam int CHAINS = {len(chains)};",
             f"localparam int MAX_LENGTH = {max_length};",
             f"localparam int PATTERNS = {arguments.patterns};",
             f"localparam int INPUT_BITS = {INPUT_BITS};",
             f"localparam int PIN [CHAINS] = '{{{', '.join(str(chain[1]) for chain in chains)}}};",
             f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(len(chain[3])) for chain in chains)}}};",
             ""]
    with open(f"{arguments.out}/chains.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Reference: registers written and read whole, one target at a time
    widest = max(entry["width"] for entry in entries)
    by_target = {}
    for entry in entries:
        by_target.setdefault(entry["target"], []).append(entry)
    with open(f"{arguments.out}/reference.svh", "w") as handle:
        handle.write(f"localparam int TARGET_BITS = {widest};\n\n")
        handle.write("task automatic write_registers(input logic [MAX_LENGTH-1:0] load [CHAINS]);\n")
        handle.write("  logic [TARGET_BITS-1:0] value;\n")
        for target, bits in by_target.items():
            width = bits[0]["width"]
            handle.write(f"  value = TARGET_BITS'(dut.{target});\n")
            for entry in bits:
                handle.write(f"  value[{entry['bit']}] = load[{entry['chain']}][{entry['position']}];\n")
            handle.write(f"  dut.{target} = type(dut.{target})'(value[{width - 1}:0]);\n")
        handle.write("endtask\n\n")
        handle.write("task automatic read_registers(output logic [MAX_LENGTH-1:0] state [CHAINS]);\n")
        handle.write("  logic [TARGET_BITS-1:0] value;\n")
        handle.write("  for (int c = 0; c < CHAINS; c++) state[c] = '0;\n")
        for target, bits in by_target.items():
            handle.write(f"  value = TARGET_BITS'(dut.{target});\n")
            for entry in bits:
                handle.write(f"  state[{entry['chain']}][{entry['position']}] = value[{entry['bit']}];\n")
        handle.write("endtask\n\n")
        handle.write("task automatic unknown_sram_outputs();\n")
        for name, cell in sorted(macros.items()):
            handle.write(f"  dut.{name}.{MACRO_OUTPUT[cell]} = 'x;\n")
        handle.write("endtask\n\n")
        handle.write("task automatic random_sram_outputs();\n")
        for name, cell in sorted(macros.items()):
            handle.write(f"  dut.{name}.{MACRO_OUTPUT[cell]} = {{$urandom, $urandom}};\n")
        handle.write("endtask\n")

    # Netlist: the SRAM outputs and each flop's output for the load check
    with open(f"{arguments.out}/netlist.svh", "w") as handle:
        handle.write("task automatic unknown_sram_outputs();\n")
        for name, cell in sorted(macros.items()):
            handle.write(f"  dut.{escaped_path(name)}.{MACRO_OUTPUT[cell]} = 'x;\n")
        handle.write("endtask\n\n")
        handle.write("wire [MAX_LENGTH-1:0] flop_qn [CHAINS];\n")
        for entry in entries:
            handle.write(f"assign flop_qn[{entry['chain']}][{entry['position']}] = dut.{escaped_path(entry['flop'])}.QN;\n")

    with open(f"{arguments.out}/map.json", "w") as handle:
        json.dump({"seed": arguments.seed, "patterns": arguments.patterns, "weighted": len(chance),
                   "max_length": max_length,
                   "chains": [{"name": chain[0], "pin": chain[1], "level": chain[2], "length": len(chain[3])}
                              for chain in chains],
                   "entries": entries, "off_chain_flops": off_chain_flops,
                   "off_chain_registers": off_chain_registers,
                   "srams": sorted(macros)}, handle)

    levels = {}
    for entry in entries:
        levels[entry["level"]] = levels.get(entry["level"], 0) + 1
    print(f"{len(chains)} chains, {len(entries)} scan flops mapped to register bits of the RTL "
          f"({', '.join(f'{level} {count}' for level, count in levels.items())}), {len(macros)} SRAMs, "
          f"seed {arguments.seed}, {arguments.patterns} patterns"
          f"{f', {len(chance)} flops loaded with weights' if chance else ''}")


# Judge

def read_states(path, chains, patterns, max_length, with_outputs=True):
    """Lines of one pattern a chain, highest position first, as [pattern][chain] strings"""
    with open(path) as handle:
        lines = iter([line.rstrip("\n") for line in handle])
    states = []
    outputs = []
    for pattern in range(patterns):
        rows = []
        for chain in range(len(chains)):
            row = next(lines, None)
            if row is None or len(row) != max_length or not re.fullmatch(r"[01xz]+", row):
                raise CheckError(f"{path}: pattern {pattern} chain {chain}: unreadable or missing line")
            rows.append(row)
        states.append(rows)
        if with_outputs:
            row = next(lines, None)
            if row is None or not re.fullmatch(r"outputs [01xz]+", row):
                raise CheckError(f"{path}: pattern {pattern}: no outputs line")
            outputs.append(row.split()[1])
    if next(lines, None) is not None:
        raise CheckError(f"{path}: lines after the last pattern")
    return states, outputs


class Failures:
    """Failures gathered by kind and subject, one line each"""

    def __init__(self):
        self.items = {}

    def add(self, kind, subject, pattern, detail=""):
        item = self.items.setdefault((kind, subject), {"count": 0, "pattern": pattern, "detail": detail})
        item["count"] += 1

    def lines(self, patterns):
        order = ["LOAD FAIL", "MASK FAIL", "MISMATCH", "UNMASKED UNKNOWN", "OUTPUT UNKNOWN", "LEVEL FAIL"]
        for kind in order:
            for (item_kind, subject), item in self.items.items():
                if item_kind != kind:
                    continue
                if item["pattern"] is None:
                    yield f"{kind} {subject}: {item['detail']}"
                else:
                    yield (f"{kind} {subject}: {item['count']} of {patterns} patterns, first pattern "
                           f"{item['pattern']}{' (' + item['detail'] + ')' if item['detail'] else ''}")


def judge(arguments):
    with open(arguments.map) as handle:
        mapping = json.load(handle)
    chains = mapping["chains"]
    patterns = mapping["patterns"]
    max_length = mapping["max_length"]
    masks = read_masks(arguments.masks)

    expected, expected_outputs = read_states(arguments.expected, chains, patterns, max_length)
    known_sram, _ = read_states(arguments.expected_known_sram, chains, patterns, max_length)
    unloaded, unloaded_outputs = read_states(arguments.unloaded, chains, patterns, max_length)
    loaded, _ = read_states(arguments.loaded, chains, patterns, max_length, with_outputs=False)
    with open(arguments.load) as handle:
        load = [line.rstrip("\n") for line in handle]
    if len(load) != patterns * len(chains):
        raise CheckError(f"{arguments.load}: {len(load)} lines for {patterns} patterns of {len(chains)} chains")

    failures = Failures()
    weighted = mapping.get("weighted", 0)
    print(f"SCAN CAPTURE seed {mapping['seed']}, {patterns} patterns"
          f"{f', {weighted} flops loaded with weights' if weighted else ''}, expected values from the RTL")

    # Masks
    flop_mask = {}
    for entry in mapping["entries"]:
        for mask in masks:
            if mask["regex"].fullmatch(entry["register"]):
                flop_mask[entry["flop"]] = mask
                mask["matches"] += 1
                break
    for mask in masks:
        if mask["matches"] == 0:
            failures.add("MASK FAIL", f"line {mask['line']}", None, f"{mask['pattern']} matches no scan flop")

    # Load: the first wrong position of a chain is the first flop that did not shift
    by_position = {}
    for entry in mapping["entries"]:
        by_position[(entry["chain"], entry["position"])] = entry
    for chain_number, chain in enumerate(chains):
        wrong = 0
        first = None
        for pattern in range(patterns):
            want = load[pattern * len(chains) + chain_number]
            got = loaded[pattern][chain_number]
            for position in range(chain["length"]):
                column = max_length - 1 - position
                if got[column] != want[column]:
                    wrong += 1
                    if first is None or position < first:
                        first = position
        if wrong:
            flop = by_position[(chain_number, first)]["flop"]
            failures.add("LOAD FAIL", chain["name"], None,
                         f"first wrong flop at position {first} ({flop}), {wrong} wrong values after the loads")

    # Captured values
    levels = {}
    for entry in mapping["entries"]:
        level = levels.setdefault(entry["level"], {"flops": 0, "compared": 0, "masked": {}, "bits": 0,
                                                   "unknown": 0, "failed": set()})
        level["flops"] += 1
        chain = entry["chain"]
        column = max_length - 1 - entry["position"]
        flop = entry["flop"]
        mask = flop_mask.get(flop)
        if mask:
            level["masked"][mask["cause"]] = level["masked"].get(mask["cause"], 0) + 1
        else:
            level["compared"] += 1
        shown = 0
        for pattern in range(patterns):
            want = expected[pattern][chain][column]
            got = unloaded[pattern][chain][column]
            if want in "xz":
                if not mask:
                    failures.add("UNMASKED UNKNOWN", flop, pattern, "the RTL captures x and no mask lists the flop")
                    level["failed"].add(flop)
                elif known_sram[pattern][chain][column] not in "01":
                    failures.add("MASK FAIL", flop, pattern,
                                 f"x even with known SRAM read data, so not {mask['cause']}")
                    level["failed"].add(flop)
                else:
                    shown += 1
                    level["unknown"] += 1
                continue
            # A masked flop is compared too wherever the RTL captures a known value
            level["bits"] += 1
            if got != want:
                failures.add("MISMATCH", flop, pattern, f"unloaded {got}, expected {want}")
                level["failed"].add(flop)
        if mask and shown == 0:
            failures.add("MASK FAIL", flop, None,
                         f"cause {mask['cause']} not shown, the RTL never captured x from the SRAMs' read data in "
                         f"{patterns} patterns (mask line {mask['line']})")
            level["failed"].add(flop)

    output_bits = 0
    for pattern in range(patterns):
        for index, (want, got) in enumerate(zip(expected_outputs[pattern], unloaded_outputs[pattern])):
            if want in "xz":
                failures.add("OUTPUT UNKNOWN", f"output bit {index}", pattern, "the RTL drives x")
            elif got != want:
                failures.add("MISMATCH", f"output bit {index}", pattern, f"netlist {got}, expected {want}")
            else:
                output_bits += 1

    for name in ("slice", "top"):
        level = levels.get(name)
        if not level:
            failures.add("LEVEL FAIL", name, None, "no scan flop of this level")
            continue
        masked = sum(level["masked"].values())
        causes = ", ".join(f"{cause} {count}" for cause, count in sorted(level["masked"].items())) or "none"
        share = 100.0 * level["compared"] / level["flops"]
        print(f"{name} level: {level['flops']} scan flops, {level['compared']} never masked ({share:.1f}%), "
              f"{masked} masked ({causes}); {level['bits']} captured values compared, {level['unknown']} x "
              f"from SRAM read data; {len(level['failed'])} flops failed")
    print(f"capture-cycle outputs: {output_bits} values compared")
    off = mapping["off_chain_flops"]
    groups = {}
    for name in off:
        key = re.sub(r"\[\d+\]", "[]", register_name(name))
        groups[key] = groups.get(key, 0) + 1
    print(f"flops on no chain: {len(off)} ({', '.join(f'{key} {count}' for key, count in sorted(groups.items()))})")

    lines = list(failures.lines(patterns))
    for line in lines[:arguments.max_lines]:
        print(line)
    if len(lines) > arguments.max_lines:
        print(f"... {len(lines) - arguments.max_lines} more failure lines not printed")
    if lines:
        print(f"SCAN CAPTURE FAIL: {len(lines)} failure lines")
        return 1
    print("SCAN CAPTURE PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--rtl-json", required=True)
    setup.add_argument("--top-chains", required=True)
    setup.add_argument("--slice-chains", required=True)
    setup.add_argument("--top-netlist", required=True)
    setup.add_argument("--slice-netlist", required=True)
    setup.add_argument("--seed", type=int, required=True)
    setup.add_argument("--patterns", type=int, required=True)
    setup.add_argument("--weight", action="append", default=[], help="PATTERN=CHANCE of a 1 in the loads")
    setup.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--map", required=True)
    verdict.add_argument("--masks", required=True)
    verdict.add_argument("--expected", required=True)
    verdict.add_argument("--expected-known-sram", required=True)
    verdict.add_argument("--unloaded", required=True)
    verdict.add_argument("--load", required=True)
    verdict.add_argument("--loaded", required=True)
    verdict.add_argument("--max-lines", type=int, default=60)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            if arguments.patterns < 64:
                raise CheckError("at least 64 patterns")
            prepare(arguments)
            return 0
        return judge(arguments)
    except (CheckError, ReadError, OSError, ValueError, KeyError) as error:
        print(f"SCAN CAPTURE FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
