"""Top DRC markers that lie on the pins of the SRAMs inside the slices."""

import argparse
import json
import re
import sys

ORIENTATIONS = {"N", "S", "FN", "FS"}


def fail(message):
    print(f"NESTED ABSTRACTS FAIL: {message}")
    sys.exit(1)


def read_def(path, master):
    """Die size and the placements (x, y, orientation) of one master, in um."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    size = ((int(die.group(3)) - int(die.group(1))) / scale, (int(die.group(4)) - int(die.group(2))) / scale)
    places = []
    pattern = r"-\s+(\S+)\s+" + re.escape(master) + r"\s+.*?\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)"
    for match in re.finditer(pattern, text):
        orientation = match.group(4)
        if orientation not in ORIENTATIONS:
            fail(f"{match.group(1)} in {path} is placed {orientation}, which this check does not turn")
        places.append((float(match.group(2)) / scale, float(match.group(3)) / scale, orientation))
    return size, places


def read_lef_pins(path, master):
    """Size and pin rectangles (layer, x1, y1, x2, y2) of one LEF macro, in um."""
    size = None
    pins = []
    inside = False
    in_port = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == master
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "END" and in_port:
            in_port = False
        elif words[0] == "LAYER" and in_port:
            layer = words[1]
        elif words[0] == "RECT" and in_port:
            pins.append((layer, *(float(word) for word in words[1:5])))
    if size is None or not pins:
        fail(f"{path} has no macro {master} with pins")
    return size, pins


def place(box, size, x, y, orientation):
    """A box of a cell of the given size, placed at (x, y) with a DEF orientation."""
    x1, y1, x2, y2 = box
    width, height = size
    if orientation in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orientation in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    return (x1 + x, y1 + y, x2 + x, y2 + y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the top's sign-off report")
    parser.add_argument("--violations", required=True, help="the top's DRC markers")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block", required=True, help="hardened block master")
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--macro", required=True, help="macro without layout inside the block")
    parser.add_argument("--macro-lef", required=True)
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        drc = report["checks"]["drc"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no drc check in {args.report}: {error}")
    if drc["status"] == "pass":
        print("NESTED ABSTRACTS PASS: the top's drc passed, nothing to place")
        return
    if drc["status"] not in ("fail", "open"):
        fail(f"the top's drc ended {drc['status']}")
    rules = [item["name"].split("/", 1)[1] for item in drc["items"]
             if item["name"].startswith("rule/") and item["status"] != "pass"]
    others = [item["name"] for item in drc["items"]
              if not item["name"].startswith(("rule/", "pending/")) and item["status"] != "pass"]
    if others:
        fail(f"the top's drc also failed {', '.join(others)}")
    if not rules:
        fail("the top's drc failed without a failing rule")

    # Pins of every copy of the macro, in the top's coordinates
    block_size, block_places = read_def(args.block_def, args.macro)
    _, tops = read_def(args.top_def, args.block)
    macro_size, pins = read_lef_pins(args.macro_lef, args.macro)
    if not block_places or not tops:
        fail(f"no {args.macro} in {args.block_def} or no {args.block} in {args.top_def}")
    placed = []
    for top_x, top_y, top_orientation in tops:
        for x, y, orientation in block_places:
            for layer, *box in pins:
                inner = place(box, macro_size, x, y, orientation)
                placed.append((layer, place(inner, block_size, top_x, top_y, top_orientation)))

    markers = {}
    for number, line in enumerate(open(args.violations), 1):
        words = line.split()
        if len(words) != 5:
            fail(f"unparsed line {number} of {args.violations}: {line.strip()}")
        markers.setdefault(words[0], []).append(tuple(float(word) for word in words[1:]))

    # A marker counts as the abstract's own when it lies on a pin of its layer
    margin = 0.001
    outside = 0
    for rule in rules:
        layer = rule.split(".")[0]
        boxes = markers.get(rule, [])
        if not boxes:
            fail(f"rule {rule} failed but {args.violations} holds none of its markers")
        on_pins = sum(1 for x1, y1, x2, y2 in boxes if any(
            pin_layer == layer and x1 >= px1 - margin and y1 >= py1 - margin and x2 <= px2 + margin and y2 <= py2 + margin
            for pin_layer, (px1, py1, px2, py2) in placed))
        print(f"{rule}: {len(boxes)} markers, {on_pins} on {args.macro} pins inside {args.block}")
        outside += len(boxes) - on_pins
    if outside:
        fail(f"{outside} markers of the failing rules lie off the pins of {args.macro}")
    print(f"NESTED ABSTRACTS PASS: every marker of {', '.join(rules)} lies on a pin of {args.macro} inside {args.block}")


if __name__ == "__main__":
    main()
