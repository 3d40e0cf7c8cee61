"""Read the hand-off views back and check them against each other."""

import argparse
import csv
import hashlib
import os
import re
import sys
from collections import Counter

import klayout.db as kdb

FAULTS = []
QUIET_LINES = []
size_text_of = {}


def fault(view, message):
    FAULTS.append(f"{view}: {message}")
    print(f"FAIL  {view}: {message}")


def passed(view, message):
    print(f"PASS  {view}: {message}")


def size_text(path):
    size = os.path.getsize(path)
    for unit in ("B", "KB", "MB", "GB"):
        if size < 1024 or unit == "GB":
            return f"{size:.0f} {unit}" if unit == "B" else f"{size:.1f} {unit}"
        size /= 1024.0


def present(path):
    name = os.path.basename(path)
    if not os.path.isfile(path):
        fault(name, "missing")
        return False
    if os.path.getsize(path) == 0:
        fault(name, "empty")
        return False
    return True


def bits_of(name, low, high):
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


# LEF
def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": set()}
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro["name"] = words[1]
            elif keyword == "SIZE" and macro["name"]:
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif keyword == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
                if in_obs:
                    macro["obstructions"].add(layer)
            elif keyword == "RECT" and pin is not None:
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
    return macro


def signal_pins(macro):
    return {name: pin["direction"] for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


def supply_pins(macro):
    return {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}


# Liberty
def read_liberty(path):
    library = {"name": None, "cells": {}, "types": {}, "nom_voltage": None, "nom_temperature": None,
               "time_unit": None}
    stack = []
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    cell = None
    bus = None
    bus_type = None
    timing_groups = 0
    with open(path) as handle:
        for line in handle:
            match = group.match(line)
            if match:
                kind, name = match.groups()
                stack.append(kind)
                if kind == "library":
                    library["name"] = name
                elif kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "buses": {}, "pg_pins": set()}
                    library["cells"][name] = cell
                elif kind == "type" and len(stack) == 2:
                    bus_type = {}
                    library["types"][name] = bus_type
                elif kind == "bus" and cell is not None:
                    bus = {"type": None, "direction": None}
                    cell["buses"][name] = bus
                elif kind == "pin" and cell is not None:
                    cell["pins"][name] = None
                    current_pin = name
                elif kind == "pg_pin" and cell is not None:
                    cell["pg_pins"].add(name)
                elif kind == "timing":
                    timing_groups += 1
                if line.rstrip().endswith("}"):
                    stack.pop()
                continue
            match = attribute.match(line)
            if match:
                key, value = match.groups()
                kind = stack[-1] if stack else None
                if kind == "library" and key in ("nom_voltage", "nom_temperature"):
                    library[key] = float(value)
                elif kind == "library" and key == "time_unit":
                    library["time_unit"] = value
                elif kind == "type" and bus_type is not None:
                    bus_type[key] = value
                elif kind == "pin" and key == "direction":
                    cell["pins"][current_pin] = value
                elif kind == "bus" and key in ("bus_type", "direction"):
                    bus["type" if key == "bus_type" else key] = value
                continue
            closing = line.count("}") - line.count("{")
            for _ in range(max(0, closing)):
                kind = stack.pop()
                if kind == "bus":
                    bus = None
                elif kind == "cell":
                    cell = None
    library["timing_groups"] = timing_groups
    return library


# Verilog netlist
def read_netlist(path, module_name, block=None):
    ports = {}
    buses = {}
    instances = []
    in_module = False
    instance = None
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                in_module = line.split()[1].split("(")[0] == module_name
                continue
            if not in_module:
                continue
            if line.startswith("endmodule"):
                break
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    buses[name] = (int(high), int(low))
                    for bit in bits_of(name, int(low), int(high)):
                        ports[bit] = direction
                continue
            if block and line.startswith(f" {block} "):
                instance = {"name": line.split()[1], "pins": set()}
                instances.append(instance)
            if instance is not None:
                instance["pins"].update(re.findall(r"\.(\w+)\(", line))
                if line.rstrip().endswith(");"):
                    instance = None
    return ports, buses, instances


# DEF
DEF_ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    design = {"units": None, "die": None, "pins": {}, "blockages": []}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                design["die"] = tuple(number / design["units"] for number in numbers[:4])
            elif words[0] in ("PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"direction": None, "use": "SIGNAL", "layer": None, "box": None, "rects": []}
                    design["pins"][words[1]] = pin
                if "DIRECTION" in words:
                    pin["direction"] = words[words.index("DIRECTION") + 1].lower()
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
                if "LAYER" in words:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    pin["layer"] = words[words.index("LAYER") + 1]
                    pin["box"] = numbers[:4]
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    x, y = int(words[at + 2]), int(words[at + 3])
                    orient = DEF_ORIENT.get(words[at + 5])
                    if orient and pin["box"]:
                        corners = [orient(pin["box"][0], pin["box"][1]), orient(pin["box"][2], pin["box"][3])]
                        xs = sorted(corner[0] + x for corner in corners)
                        ys = sorted(corner[1] + y for corner in corners)
                        pin["rects"].append((pin["layer"], tuple(value / design["units"]
                                                                 for value in (xs[0], ys[0], xs[1], ys[1]))))
            elif section == "BLOCKAGES" and "LAYER" in words and "RECT" in words:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["blockages"].append((words[words.index("LAYER") + 1],
                                            tuple(number / design["units"] for number in numbers[:4])))
    return design


def inside(x, y, rect, margin=0.0005):
    return rect[0] - margin <= x <= rect[2] + margin and rect[1] - margin <= y <= rect[3] + margin


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Checks of each view
def check_lef(view, macro, level, design):
    if macro["name"] != level or macro["size"] is None:
        fault(view, f"macro {macro['name']} with size {macro['size']}, expected macro {level}")
        return False
    good = True
    supplies = supply_pins(macro)
    bare = [name for name, pin in macro["pins"].items() if not pin["shapes"] or pin["direction"] is None]
    if bare:
        fault(view, f"{len(bare)} pins without direction or shape, such as {bare[0]}")
        good = False
    if not supplies:
        fault(view, "no supply pins")
        good = False
    if design["die"] != (0.0, 0.0) + macro["size"]:
        fault(view, f"outline {macro['size']}, the DEF's die is {design['die']}")
        good = False
    def_pins = {name: pin["direction"] for name, pin in design["pins"].items()
                if pin["use"] not in ("POWER", "GROUND")}
    good = compare_pins(view, "the DEF", def_pins, signal_pins(macro)) and good
    if good:
        layers = " ".join(f"{name} on {'/'.join(sorted({layer for layer, _ in pin['shapes']}))}"
                          for name, pin in sorted(supplies.items()))
        width, height = macro["size"]
        passed(view, f"{size_text_of[view]}, macro {level} {width:g} x {height:g} um, "
                     f"{len(signal_pins(macro))} signal pins, outline and pins as in the DEF, supply {layers}, "
                     f"obstructions on {len(macro['obstructions'])} layers")
    return True


def compare_pins(view, reference_name, reference, other):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    if missing:
        fault(view, f"{len(missing)} pins of {reference_name} missing, such as {missing[0]}")
    if extra:
        fault(view, f"{len(extra)} pins not in {reference_name}, such as {extra[0]}")
    for name in turned[:5]:
        fault(view, f"pin {name} is {other[name]} here and {reference[name]} in {reference_name}")
    if len(turned) > 5:
        fault(view, f"{len(turned) - 5} more pins differ in direction from {reference_name}")
    return not (missing or extra or turned)


def check_liberty(view, library, level, corner, lef_pins, lef_supplies, netlist_buses, log):
    finished, messages, _ = read_back(view, log, "LIBERTY", corner)
    cell = library["cells"].get(level)
    if cell is None:
        fault(view, f"no cell {level} (cells {', '.join(library['cells']) or 'none'})")
        return None
    pins = cell["pins"]
    good = compare_pins(view, f"{level}.lef", lef_pins, pins)
    if cell["pg_pins"] and cell["pg_pins"] != set(lef_supplies):
        fault(view, f"supply pins {sorted(cell['pg_pins'])}, the LEF has {sorted(lef_supplies)}")
        good = False
    for name, bus in cell["buses"].items():
        bus_type = library["types"].get(bus["type"], {})
        width = int(bus_type.get("bit_width", -1))
        declared = netlist_buses.get(name)
        high, low = int(bus_type.get("bit_from", -1)), int(bus_type.get("bit_to", -1))
        if declared is None or declared != (high, low) or width != abs(high - low) + 1:
            fault(view, f"bus {name} [{high}:{low}] of {width} bits, the netlist declares {declared}")
            good = False
    if library["timing_groups"] == 0:
        fault(view, "no timing arcs")
        good = False
    if good and finished and not messages:
        passed(view, f"{size_text_of[view]}, read by the timer, library {library['name']}, {len(pins)} pins and "
                     f"{len(cell['buses'])} buses as in the LEF and netlist, {library['timing_groups']} arcs, "
                     f"{library['nom_voltage']} V {library['nom_temperature']} C, time unit {library['time_unit']}")
    return library


def check_gds(view, path, level, macro, block=None):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != level:
        fault(view, f"top cells {[cell.name for cell in tops]}, expected {level} alone")
        return
    box = tops[0].dbbox()
    width, height = macro["size"]
    if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > 0.0005:
        fault(view, f"top cell spans {box}, the LEF outline is 0 0 {width:g} {height:g}")
        return
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    details = ""
    if block:
        block_name, block_macro, count = block
        block_cell = layout.cell(block_name)
        placed = sum(1 for instance in tops[0].each_inst() if instance.cell.name == block_name)
        if block_cell is None or placed != count:
            fault(view, f"{placed} placements of {block_name}, expected {count}")
            return
        block_box = block_cell.dbbox()
        if abs(block_box.width() - block_macro["size"][0]) > 0.0005 or \
                abs(block_box.height() - block_macro["size"][1]) > 0.0005:
            fault(view, f"{block_name} spans {block_box}, its LEF size is {block_macro['size']}")
            return
        details = f", {count} x {block_name} merged"
    passed(view, f"{size_text_of[view]}, top cell {level} 0 0 {box.right:g} {box.top:g} um as the LEF{details}, "
                 f"empty references {', '.join(empty) or 'none'}")


def check_spef(view, path, level):
    design = None
    nets = 0
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 24), b""):
            digest.update(chunk)
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*D_NET "):
                nets += 1
    if design != level:
        fault(view, f"design {design}, expected {level}")
    elif nets == 0:
        fault(view, "no nets")
    else:
        passed(view, f"{size_text_of[view]}, design {design}, {nets} nets")
    return digest.hexdigest()


def read_back(view, log, tag, corner):
    """Messages between a read-back session's markers, each a fault."""
    if not os.path.isfile(log):
        fault(view, f"no read-back at the {corner} corner ({log} missing)")
        return False, [], None
    reading = False
    begun = False
    end_line = None
    messages = []
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith(f"{tag} READBACK BEGIN "):
                reading = True
                begun = True
            elif line.startswith(f"{tag} READBACK END "):
                reading = False
                end_line = line
            elif reading and not any(pattern.search(line) for pattern in QUIET_LINES):
                messages.append(line)
    if end_line is None:
        reason = messages[-1] if messages else "no end marker" if begun else "it never began"
        fault(view, f"read-back at the {corner} corner did not finish: {reason}")
    for message in messages[:5]:
        fault(view, f"read-back at the {corner} corner: {message}")
    return end_line is not None, messages, end_line


def check_sdc(view, path, logs, corners):
    with open(path) as handle:
        text = handle.read()
    foreign = [word for word in ("at_mean_arrival", "/opt/signoff") if word in text]
    if re.search(r"^\s*source\s", text, re.MULTILINE):
        foreign.append("source")
    if foreign:
        fault(view, f"not standalone, it holds {', '.join(foreign)}")
    clocks = set()
    good = not foreign
    for corner in corners:
        log = os.path.join(logs, f"{os.path.splitext(view)[0]}_{corner}.log")
        finished, messages, end_line = read_back(view, log, "SDC", corner)
        if finished:
            clocks.update(filter(None, end_line.split(" clocks ", 1)[1].split(",")))
        good = good and finished and not messages
    if not clocks:
        fault(view, "no clock after read-back")
        good = False
    if good:
        lines = text.count("\n")
        passed(view, f"{size_text_of[view]}, {lines} lines, read back on the netlist at "
                     f"{', '.join(corners)} with no message, clocks {', '.join(sorted(clocks))}")


def check_pin_order(view, path, macro, design):
    lef_pins = signal_pins(macro)
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    header = ["order", "pin", "direction", "edge", "layer", "x_um", "y_um"]
    if not rows or rows[0] != header:
        fault(view, f"header {rows[0] if rows else None}, expected {','.join(header)}")
        return
    x_low, y_low, x_high, y_high = design["die"]
    seen = Counter()
    problems = []
    for number, row in enumerate(rows[1:]):
        if len(row) != len(header):
            problems.append(f"line {number + 2} has {len(row)} fields")
            continue
        order, name, direction, edge, layer, x, y = row
        x, y = float(x), float(y)
        seen[name] += 1
        if int(order) != number:
            problems.append(f"{name} is numbered {order} at place {number}")
        if name not in lef_pins:
            problems.append(f"{name} is not a signal pin of the LEF")
            continue
        if direction != lef_pins[name]:
            problems.append(f"{name} is {direction}, the LEF says {lef_pins[name]}")
        if not any(shape_layer == layer and inside(x, y, rect) for shape_layer, rect in macro["pins"][name]["shapes"]):
            problems.append(f"{name} at {x:.3f} {y:.3f} on {layer} lies on no LEF shape of the pin")
        def_pin = design["pins"].get(name)
        if def_pin is None or not any(rect_layer == layer and inside(x, y, rect) for rect_layer, rect in def_pin["rects"]):
            problems.append(f"{name} at {x:.3f} {y:.3f} on {layer} lies on no DEF shape of the pin")
        on_edge = {"south": abs(y - y_low) < 0.1, "north": abs(y - y_high) < 0.1,
                   "west": abs(x - x_low) < 0.1, "east": abs(x - x_high) < 0.1}
        if not on_edge.get(edge, False):
            problems.append(f"{name} at {x:.3f} {y:.3f} is not on the {edge} edge")
    missing = sorted(set(lef_pins) - set(seen))
    doubled = sorted(name for name, count in seen.items() if count > 1)
    if missing:
        problems.append(f"{len(missing)} LEF pins unlisted, such as {missing[0]}")
    if doubled:
        problems.append(f"{len(doubled)} pins listed twice, such as {doubled[0]}")
    for problem in problems[:8]:
        fault(view, problem)
    if len(problems) > 8:
        fault(view, f"{len(problems) - 8} more faults")
    if not problems:
        edges = Counter(row[3] for row in rows[1:])
        passed(view, f"{size_text_of[view]}, {len(rows) - 1} pins, each on its LEF and DEF shape "
                     f"({', '.join(f'{edge} {count}' for edge, count in sorted(edges.items()))})")


def check_bump_map(view, path, macro, design, pad):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    header = ["site", "net", "x_um", "y_um", "monitor"]
    if not rows or rows[0] != header:
        fault(view, f"header {rows[0] if rows else None}, expected {','.join(header)}")
        return
    supplies = supply_pins(macro)
    keepouts = [rect for layer, rect in design["blockages"] if layer == "M9"]
    width, height = macro["size"]
    problems = []
    sites = Counter()
    monitors = Counter()
    feeds = Counter()
    for row in rows[1:]:
        if len(row) != len(header):
            problems.append(f"line {row} has {len(row)} fields")
            continue
        site, net, x, y, monitor = row
        x, y = float(x), float(y)
        sites[site] += 1
        if net not in supplies:
            problems.append(f"{site} names {net}, which is no supply pin of the LEF")
            continue
        if not inside(x, y, (0, 0, width, height)):
            problems.append(f"{site} at {x:.3f} {y:.3f} lies off the outline")
        if monitor == "1":
            over = [index for index, rect in enumerate(keepouts) if inside(x, y, rect)]
            if len(over) != 1:
                problems.append(f"monitor site {site} lies over {len(over)} M9 keep-outs of the DEF")
            monitors.update(over)
            continue
        if monitor != "0":
            problems.append(f"{site} has monitor flag {monitor}")
        landing = (x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)
        straps = [rect for layer, rect in supplies[net]["shapes"] if layer == "M9" and overlaps(rect, landing)]
        if not straps:
            problems.append(f"the {pad:g} um pad of {site} ({net}) covers no M9 shape of pin {net}")
        feeds[net] += 1
    doubled = sorted(site for site, count in sites.items() if count > 1)
    if doubled:
        problems.append(f"site {doubled[0]} listed {sites[doubled[0]]} times")
    if len(monitors) != len(keepouts) or any(count != 1 for count in monitors.values()):
        problems.append(f"{sum(monitors.values())} monitor sites over {len(keepouts)} M9 keep-outs, expected one each")
    for problem in problems[:8]:
        fault(view, problem)
    if len(problems) > 8:
        fault(view, f"{len(problems) - 8} more faults")
    if not problems:
        passed(view, f"{size_text_of[view]}, {len(rows) - 1} sites, "
                     f"{', '.join(f'{net} {count}' for net, count in sorted(feeds.items()))} on their M9 pins "
                     f"under a {pad:g} um pad, {sum(monitors.values())} monitor sites over the DEF's M9 keep-outs")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--logs", required=True, help="folder of the read-back sessions' logs")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF",
                        help="a level and its final DEF, the block first")
    parser.add_argument("--block", required=True, metavar="PARENT:BLOCK:COUNT")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--bump-map", required=True, metavar="LEVEL:FILE")
    parser.add_argument("--pad", type=float, required=True, help="landing pad side under a bump, um")
    parser.add_argument("--quiet-line", action="append", default=[], metavar="REGEX",
                        help="a line of a read-back session that is no message, such as a note of a file read")
    args = parser.parse_args()
    QUIET_LINES.extend(re.compile(pattern) for pattern in args.quiet_line)

    levels = dict(entry.split("=", 1) for entry in args.level)
    parent, block, count = args.block.split(":")
    bump_level, bump_file = args.bump_map.split(":", 1)

    def view_path(name):
        path = os.path.join(args.views, name)
        if os.path.isfile(path):
            size_text_of[name] = size_text(path)
        return path

    macros = {}
    for level, def_file in levels.items():
        print(level)
        names = {kind: f"{level}.{kind}" for kind in ("lef", "gds", "v")}
        names["pins"] = f"{level}_pins.csv"
        lef = view_path(names["lef"])
        if not present(lef):
            continue
        macro = read_lef(lef)
        design = read_def(def_file)
        if not check_lef(names["lef"], macro, level, design):
            continue
        macros[level] = macro
        lef_pins = signal_pins(macro)

        # Netlist
        netlist = view_path(names["v"])
        netlist_buses = {}
        if present(netlist):
            ports, netlist_buses, instances = read_netlist(netlist, level, block if level == parent else None)
            good = compare_pins(names["v"], names["lef"], lef_pins, ports) if ports else False
            if not ports:
                fault(names["v"], f"no module {level} with ports")
            details = ""
            if level == parent:
                block_ports = {name.split("[")[0] for name in signal_pins(macros.get(block, {"pins": {}}))}
                strange = sorted({pin for instance in instances for pin in instance["pins"]} - block_ports)
                if len(instances) != int(count) or strange or not block_ports:
                    fault(names["v"], f"{len(instances)} instances of {block}, expected {count}, "
                                      f"with pins not in {block}.lef: {strange[:3]}")
                    good = False
                details = f", {len(instances)} x {block} on the pins of {block}.lef"
            if good:
                passed(names["v"], f"{size_text_of[names['v']]}, module {level}, {len(ports)} port bits "
                                   f"in {len(netlist_buses)} buses as in the LEF{details}")

        # Liberty at each corner
        operating = {}
        for corner in args.corners:
            name = f"{level}_{corner}.lib"
            path = view_path(name)
            if present(path):
                log = os.path.join(args.logs, f"{level}_{args.modes[0]}_{corner}.log")
                library = check_liberty(name, read_liberty(path), level, corner, lef_pins,
                                        supply_pins(macro), netlist_buses, log)
                if library:
                    operating[corner] = (library["nom_voltage"], library["nom_temperature"])
        if len(set(operating.values())) < len(operating):
            fault(f"{level}_*.lib", f"corners share an operating point: {operating}")

        # GDS
        gds = view_path(names["gds"])
        if present(gds):
            nested = (block, macros[block], int(count)) if level == parent and block in macros else None
            check_gds(names["gds"], gds, level, macro, nested)

        # SPEF at each corner
        digests = {}
        for corner in args.corners:
            name = f"{level}_{corner}.spef"
            path = view_path(name)
            if present(path):
                digests[corner] = check_spef(name, path, level)
        if len(digests) == len(args.corners) and len(set(digests.values())) == 1:
            print(f"NOTE  {level}_*.spef: the {', '.join(args.corners)} files hold the same extraction, "
                  f"since the kit's extraction rules hold one model")

        # SDC of each mode
        for mode in args.modes:
            name = f"{level}_{mode}.sdc"
            path = view_path(name)
            if present(path):
                check_sdc(name, path, args.logs, args.corners)

        # Pin order and bump map
        pins = view_path(names["pins"])
        if present(pins):
            check_pin_order(names["pins"], pins, macro, design)
        if level == bump_level:
            bumps = view_path(bump_file)
            if present(bumps):
                check_bump_map(bump_file, bumps, macro, design, args.pad)

    if FAULTS:
        print(f"HANDOFF CHECK FAIL: {len(FAULTS)} faults")
        sys.exit(1)
    print(f"HANDOFF CHECK PASS: {len(size_text_of)} views read back")


if __name__ == "__main__":
    main()
