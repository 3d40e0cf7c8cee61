#!/usr/bin/env python3
"""Footprint of a layout against its reference: outline, keep-outs, pins, macros and bumps."""

import argparse
import csv
import sys
import traceback
from collections import Counter
from decimal import Decimal, InvalidOperation
from fractions import Fraction
from itertools import zip_longest

READ_SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES")
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS", "REGIONS", "GROUPS", "STYLES",
                    "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS", "SLOTS", "PINPROPERTIES"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
COMPONENT_KEYWORDS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "WEIGHT", "REGION", "HALO",
                      "ROUTEHALO", "PROPERTY", "EEQMASTER", "GENERATE", "MASKSHIFT", "FOREIGN"}
PIN_IGNORED = {"NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
EDGES = ("left", "bottom", "right", "top")
BUMP_COLUMNS = ["site", "net", "x_um", "y_um", "monitor"]


class CheckError(Exception):
    pass


def um(value):
    text = f"{float(value):.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def point_text(point):
    return f"({um(point[0])},{um(point[1])})"


def display(name):
    return name.replace("\\", "")


# DEF reading
class Layout:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.units = None
        self.die = None
        self.macros = {}
        self.pins = {}
        self.blockages = []

    def where(self, number):
        return f"{self.path}:{number}"

    def points(self, tokens, number):
        """Points written as ( x y ), with the index after them."""
        points = []
        index = 0
        while index < len(tokens) and tokens[index] == "(":
            if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                raise CheckError(f"{self.where(number)}: bad point in {' '.join(tokens)}")
            try:
                points.append((Fraction(int(tokens[index + 1]), self.units), Fraction(int(tokens[index + 2]), self.units)))
            except ValueError:
                raise CheckError(f"{self.where(number)}: bad point in {' '.join(tokens)}")
            index += 4
        return points, index

    def placement(self, group, number):
        """(status, location, orientation) of a PLACED, FIXED or COVER group."""
        points, used = self.points(group[1:], number)
        if len(points) != 1 or used + 2 != len(group) or group[-1] not in ORIENTATIONS:
            raise CheckError(f"{self.where(number)}: bad placement + {' '.join(group)}")
        return group[0], points[0], group[-1]

    def read(self):
        try:
            handle = open(self.path, errors="replace")
        except OSError as error:
            raise CheckError(f"cannot read {self.path}: {error.strerror}")
        found = set()
        with handle:
            section = None
            skipping = None
            tokens = []
            start = 0
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue

                if skipping:
                    if words[:2] == ["END", skipping]:
                        skipping = None
                    continue

                if section is None:
                    if tokens or words[0] == "DIEAREA":
                        tokens.extend(words)
                        start = start or number
                        if tokens[-1] == ";":
                            self.read_die(tokens, start)
                            found.add("DIEAREA")
                            tokens = []
                    elif words[0] == "UNITS":
                        if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit() or int(words[3]) == 0:
                            raise CheckError(f"{self.where(number)}: bad UNITS line")
                        self.units = int(words[3])
                        found.add("UNITS")
                    elif words[0] in READ_SECTIONS:
                        if self.units is None:
                            raise CheckError(f"{self.where(number)}: {words[0]} before UNITS")
                        if words[0] in found:
                            raise CheckError(f"{self.where(number)}: second {words[0]} section")
                        section = words[0]
                        try:
                            declared = int(words[1])
                        except (IndexError, ValueError):
                            raise CheckError(f"{self.where(number)}: bad {section} line")
                        count = 0
                    elif words[0] in SKIPPED_SECTIONS:
                        skipping = words[0]
                    if found.issuperset(("UNITS", "DIEAREA") + READ_SECTIONS):
                        break
                    continue

                if words[:2] == ["END", section]:
                    if tokens:
                        raise CheckError(f"{self.where(start)}: statement without ';' in {section}")
                    if count != declared:
                        raise CheckError(f"{self.path}: {section} declares {declared} and holds {count}")
                    found.add(section)
                    section = None
                    if found.issuperset(("UNITS", "DIEAREA") + READ_SECTIONS):
                        break
                    continue
                if not tokens:
                    if words[0] != "-":
                        raise CheckError(f"{self.where(number)}: not understood in {section}: {line.strip()}")
                    start = number
                tokens.extend(words)
                if tokens[-1] == ";":
                    getattr(self, "read_" + section.lower())(tokens[1:-1], start)
                    count += 1
                    tokens = []

        if section or skipping:
            raise CheckError(f"{self.path}: ends inside {section or skipping}")
        missing = [name for name in ("UNITS", "DIEAREA") + READ_SECTIONS if name not in found]
        if missing:
            raise CheckError(f"{self.path} has no {', '.join(missing)}")
        if not ends_whole(self.path):
            raise CheckError(f"{self.path} does not end with END DESIGN, so it was cut short")
        if not self.pins:
            raise CheckError(f"{self.path} has no pins")
        if not self.macros:
            raise CheckError(f"{self.path} places none of {', '.join(sorted(self.masters))}")
        return self

    def read_die(self, tokens, number):
        if self.units is None:
            raise CheckError(f"{self.where(number)}: DIEAREA before UNITS")
        points, used = self.points(tokens[1:], number)
        if len(points) < 2 or used + 2 != len(tokens):
            raise CheckError(f"{self.where(number)}: bad DIEAREA {' '.join(tokens)}")
        self.die = tuple(points)

    def read_components(self, tokens, number):
        if len(tokens) < 2:
            raise CheckError(f"{self.where(number)}: bad component {' '.join(tokens)}")
        name, master = tokens[0], tokens[1]
        groups = split_groups(tokens[2:])
        if groups is None or any(group[0] not in COMPONENT_KEYWORDS for group in groups):
            raise CheckError(f"{self.where(number)}: not understood in COMPONENTS: - {' '.join(tokens)} ;")
        if master not in self.masters:
            return
        if name in self.macros:
            raise CheckError(f"{self.where(number)}: second component {display(name)}")
        place = ("UNPLACED", None, None)
        for group in groups:
            if group[0] in PLACEMENTS:
                place = self.placement(group, number)
        self.macros[name] = (master,) + place

    def read_pins(self, tokens, number):
        name = tokens[0]
        groups = split_groups(tokens[1:])
        if groups is None:
            raise CheckError(f"{self.where(number)}: not understood in PINS: - {' '.join(tokens)} ;")
        pin = {"NET": None, "SPECIAL": False, "DIRECTION": None, "USE": None}
        ports = []
        port = None
        for group in groups:
            keyword = group[0]
            if keyword in ("NET", "DIRECTION", "USE") and len(group) == 2:
                pin[keyword] = group[1]
            elif keyword == "SPECIAL" and len(group) == 1:
                pin["SPECIAL"] = True
            elif keyword in PIN_IGNORED or keyword.startswith("ANTENNA"):
                continue
            elif keyword == "PORT" and len(group) == 1:
                port = {"shapes": [], "place": None}
                ports.append(port)
            elif keyword in ("LAYER", "POLYGON", "VIA") or keyword in PLACEMENTS:
                if port is None:
                    port = {"shapes": [], "place": None}
                    ports.append(port)
                if keyword in PLACEMENTS:
                    if port["place"]:
                        raise CheckError(f"{self.where(number)}: pin {name} placed twice in one port")
                    port["place"] = self.placement(group, number)
                else:
                    port["shapes"].append(self.pin_shape(group, number))
            else:
                raise CheckError(f"{self.where(number)}: not understood in pin {name}: + {' '.join(group)}")
        if name in self.pins:
            raise CheckError(f"{self.where(number)}: second pin {name}")
        # A pin's status (PLACED or FIXED) is not part of the footprint, so it is left out.
        pin["ports"] = tuple((tuple(sorted(port["shapes"])), port["place"] and port["place"][1:]) for port in ports)
        self.pins[name] = pin

    def pin_shape(self, group, number):
        """(kind, layer or via, options, points) of a LAYER, POLYGON or VIA group."""
        kind = group[0]
        if len(group) < 2:
            raise CheckError(f"{self.where(number)}: bad pin shape + {' '.join(group)}")
        index = 2
        options = []
        while index + 1 < len(group) and group[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
            options.append((group[index], group[index + 1]))
            index += 2
        points, used = self.points(group[index:], number)
        expected = {"LAYER": 2, "VIA": 1}.get(kind, len(points))
        if index + used != len(group) or len(points) != expected or len(points) < 1:
            raise CheckError(f"{self.where(number)}: bad pin shape + {' '.join(group)}")
        return (kind, group[1], tuple(options), tuple(points))

    def read_blockages(self, tokens, number):
        if not tokens or tokens[0] not in ("LAYER", "PLACEMENT"):
            raise CheckError(f"{self.where(number)}: not understood in BLOCKAGES: - {' '.join(tokens)} ;")
        kind = tokens[0]
        index = 1
        layer = None
        if kind == "LAYER":
            if len(tokens) < 2:
                raise CheckError(f"{self.where(number)}: blockage without a layer")
            layer = tokens[1]
            index = 2
        options = []
        shapes = []
        while index < len(tokens):
            word = tokens[index]
            if word == "+" and index + 1 < len(tokens):
                option = tokens[index + 1]
                if option in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK", "PARTIAL") and index + 2 < len(tokens):
                    options.append((option, tokens[index + 2]))
                    index += 3
                elif option in ("SLOTS", "FILLS", "PUSHDOWN", "EXCEPTPGNET", "SOFT"):
                    options.append((option,))
                    index += 2
                else:
                    raise CheckError(f"{self.where(number)}: not understood in BLOCKAGES: - {' '.join(tokens)} ;")
            elif word in ("RECT", "POLYGON"):
                points, used = self.points(tokens[index + 1:], number)
                if (word == "RECT" and len(points) != 2) or (word == "POLYGON" and len(points) < 3):
                    raise CheckError(f"{self.where(number)}: bad {word} in BLOCKAGES: - {' '.join(tokens)} ;")
                shapes.append((word, tuple(points)))
                index += 1 + used
            else:
                raise CheckError(f"{self.where(number)}: not understood in BLOCKAGES: - {' '.join(tokens)} ;")
        if not shapes:
            raise CheckError(f"{self.where(number)}: blockage without a shape")
        self.blockages.append((kind, layer or "", tuple(sorted(options)), tuple(sorted(shapes))))


def ends_whole(path):
    # Reading stops after BLOCKAGES, so the rest of the file is judged by its last line only.
    with open(path, "rb") as handle:
        handle.seek(0, 2)
        handle.seek(max(0, handle.tell() - 256))
        lines = handle.read().split(b"\n")
    last = next((line.split() for line in reversed(lines) if line.strip()), [])
    return last == [b"END", b"DESIGN"]


def split_groups(tokens):
    """Tokens after a statement's names, split at each '+', or None if they do not start with one."""
    if tokens and tokens[0] != "+":
        return None
    groups = []
    for word in tokens:
        if word == "+":
            groups.append([])
        else:
            groups[-1].append(word)
    if any(not group for group in groups):
        return None
    return groups


# Item texts
def pin_place(pin):
    if not pin["ports"]:
        return "no port"
    shapes, place = pin["ports"][0]
    layer = shapes[0][1] if shapes else "no shape"
    if not place:
        return f"{layer} unplaced"
    return f"{layer} {point_text(place[0])} {place[1]}"


def pin_difference(name, reference, candidate):
    if candidate is None:
        return f"{name} missing from the candidate"
    if reference is None:
        return f"{name} not in the reference"
    for key in ("DIRECTION", "USE", "NET", "SPECIAL"):
        if reference[key] != candidate[key]:
            return f"{name} {key.lower()} {reference[key]} against {candidate[key]}"
    if len(reference["ports"]) != len(candidate["ports"]):
        return f"{name} {len(reference['ports'])} ports against {len(candidate['ports'])}"
    for index, ((shapes, place), (other_shapes, other_place)) in enumerate(zip(reference["ports"], candidate["ports"])):
        if place != other_place:
            if index == 0:
                return f"{name} {pin_place(reference)} against {pin_place(candidate)}"
            return f"{name} port {index + 1} {pin_port_text(place)} against {pin_port_text(other_place)}"
        if shapes != other_shapes:
            shape, other = next(pair for pair in zip_longest(shapes, other_shapes) if pair[0] != pair[1])
            return f"{name} port {index + 1} shape {shape_text(shape)} against {shape_text(other)}"
    return f"{name} differs"


def pin_port_text(place):
    return f"{point_text(place[0])} {place[1]}" if place else "unplaced"


def shape_text(shape):
    if not shape:
        return "none"
    kind, layer, options, points = shape
    extra = "".join(f" {' '.join(option)}" for option in options)
    return f"{layer}{extra} {' '.join(point_text(point) for point in points)}"


def blockage_text(blockage):
    kind, layer, options, shapes = blockage
    extra = "".join(f" {' '.join(option)}" for option in options)
    outline = " ".join(" ".join(point_text(point) for point in points) for _, points in shapes)
    return f"{layer or kind}{extra} {outline}"


def macro_text(macro):
    master, status, location, orientation = macro
    if location is None:
        return f"{master} {status}"
    return f"{master} {status} {point_text(location)} {orientation}"


# Pin order
def edge_order(layout):
    """Pin names along each die edge, by their position on it."""
    xs = [point[0] for point in layout.die]
    ys = [point[1] for point in layout.die]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    edges = {edge: [] for edge in EDGES + ("unplaced",)}
    for name, pin in layout.pins.items():
        place = pin["ports"][0][1] if pin["ports"] else None
        if not place:
            edges["unplaced"].append((0, name))
            continue
        x, y = place[0]
        distances = (x - left, y - bottom, right - x, top - y)
        edge = EDGES[distances.index(min(distances))]
        edges[edge].append((y if edge in ("left", "right") else x, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


# Comparisons
def compare_outline(reference, candidate):
    if reference.die == candidate.die:
        xs = [point[0] for point in reference.die]
        ys = [point[1] for point in reference.die]
        return True, f"{um(max(xs) - min(xs))} x {um(max(ys) - min(ys))} um"
    return False, f"{' '.join(map(point_text, reference.die))} against {' '.join(map(point_text, candidate.die))}"


def compare_keepouts(reference, candidate):
    wanted = Counter(reference.blockages)
    have = Counter(candidate.blockages)
    missing = sorted((wanted - have).elements())
    extra = sorted((have - wanted).elements())
    if not missing and not extra:
        layers = sorted({blockage[1] or blockage[0] for blockage in reference.blockages})
        return True, f"{len(reference.blockages)} keep-outs equal ({', '.join(layers)})"
    parts = []
    if missing:
        parts.append(f"{len(missing)} of {len(reference.blockages)} missing from the candidate, "
                     f"first {blockage_text(missing[0])}")
    if extra:
        parts.append(f"{len(extra)} not in the reference, first {blockage_text(extra[0])}")
    return False, ", ".join(parts)


def compare_pins(reference, candidate):
    names = sorted(set(reference.pins) | set(candidate.pins))
    differ = [name for name in names if reference.pins.get(name) != candidate.pins.get(name)]
    if not differ:
        return True, f"{len(names)} pins equal"
    first = differ[0]
    detail = pin_difference(display(first), reference.pins.get(first), candidate.pins.get(first))
    return False, f"{len(differ)} of {len(names)} pins differ, first {detail}"


def compare_pin_order(reference, candidate):
    wanted = edge_order(reference)
    have = edge_order(candidate)
    for edge in EDGES + ("unplaced",):
        if wanted[edge] == have[edge]:
            continue
        for index, (name, other) in enumerate(zip(wanted[edge] + ["none"], have[edge] + ["none"])):
            if name != other:
                return False, (f"{edge} edge differs from position {index + 1} of {len(wanted[edge])}, "
                               f"{display(name)} against {display(other)}")
    counts = ", ".join(f"{len(wanted[edge])} {edge}" for edge in EDGES)
    unplaced = f", {len(wanted['unplaced'])} unplaced" if wanted["unplaced"] else ""
    return True, f"same order on every edge ({counts}{unplaced})"


def compare_macros(reference, candidate):
    names = sorted(set(reference.macros) | set(candidate.macros))
    differ = [name for name in names if reference.macros.get(name) != candidate.macros.get(name)]
    if not differ:
        counts = Counter(macro[0] for macro in reference.macros.values())
        return True, ", ".join(f"{count} {master}" for master, count in sorted(counts.items())) + " equal"
    first = differ[0]
    wanted = reference.macros.get(first)
    have = candidate.macros.get(first)
    if have is None:
        detail = f"{display(first)} {macro_text(wanted)} missing from the candidate"
    elif wanted is None:
        detail = f"{display(first)} {macro_text(have)} not in the reference"
    else:
        detail = f"{display(first)} {macro_text(wanted)} against {macro_text(have)}"
    return False, f"{len(differ)} of {len(names)} macros differ, first {detail}"


# Bump map
def read_bumps(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    rows = []
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != BUMP_COLUMNS:
            raise CheckError(f"{path}: header is {header}, not {','.join(BUMP_COLUMNS)}")
        for row in reader:
            if not row:
                continue
            try:
                if len(row) != 5 or row[4] not in ("0", "1"):
                    raise ValueError
                rows.append((row[0], row[1], Decimal(row[2]), Decimal(row[3]), row[4]))
            except (ValueError, InvalidOperation):
                raise CheckError(f"{path}:{reader.line_num}: not understood: {','.join(row)}")
    if not rows:
        raise CheckError(f"{path} has no bumps")
    return rows


def bump_text(row):
    return f"{row[0]} {row[1]} ({row[2]},{row[3]}) monitor {row[4]}" if row else "none"


def compare_bumps(reference, candidate):
    count = max(len(reference), len(candidate))
    pairs = [(reference[index] if index < len(reference) else None, candidate[index] if index < len(candidate) else None)
             for index in range(count)]
    differ = [pair for pair in pairs if pair[0] != pair[1]]
    if not differ:
        monitors = sum(row[4] == "1" for row in reference)
        return True, f"{len(reference)} bumps equal, {monitors} of them monitors"
    wanted, have = differ[0]
    return False, f"{len(differ)} of {count} rows differ, first {bump_text(wanted)} against {bump_text(have)}"


# Arguments
class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"FAIL arguments: {message}")
        print("FOOTPRINT CHECK FAIL")
        sys.exit(2)


def pair(text, option, named):
    name, equals, files = text.partition("=")
    if not equals:
        if named:
            raise CheckError(f"{option} {text} is not NAME=REFERENCE:CANDIDATE")
        name, files = "", text
    reference, colon, candidate = files.partition(":")
    if not colon or not reference or not candidate:
        raise CheckError(f"{option} {text} is not {'NAME=' if named else ''}REFERENCE:CANDIDATE")
    return name, reference, candidate


def main():
    parser = Parser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME=REFERENCE_DEF:CANDIDATE_DEF")
    parser.add_argument("--bump-map", metavar="[NAME=]REFERENCE_CSV:CANDIDATE_CSV")
    parser.add_argument("--macros", nargs="+", required=True, metavar="MASTER")
    args = parser.parse_args()

    results = []

    def report(passed, item, level, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {item}{' ' + level if level else ''}: {text}", flush=True)

    # Levels
    for text in args.level:
        try:
            level, reference_path, candidate_path = pair(text, "--level", True)
        except CheckError as error:
            report(False, "arguments", "", str(error))
            continue
        try:
            reference = Layout(reference_path, set(args.macros)).read()
            candidate = Layout(candidate_path, set(args.macros)).read()
        except CheckError as error:
            report(False, "read", level, str(error))
            continue
        for item, compare in (("outline", compare_outline), ("keepouts", compare_keepouts), ("pins", compare_pins),
                              ("pin-order", compare_pin_order), ("macros", compare_macros)):
            passed, detail = compare(reference, candidate)
            report(passed, item, level, detail)

    # Bumps
    if args.bump_map:
        try:
            level, reference_path, candidate_path = pair(args.bump_map, "--bump-map", False)
        except CheckError as error:
            report(False, "arguments", "", str(error))
        else:
            try:
                passed, detail = compare_bumps(read_bumps(reference_path), read_bumps(candidate_path))
            except CheckError as error:
                passed, detail = False, str(error)
            report(passed, "bump-map", level or "top", detail)

    passed = all(results) and bool(results)
    print(f"FOOTPRINT CHECK {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("FOOTPRINT CHECK FAIL")
        sys.exit(1)
