#!/usr/bin/env python3
"""Layout picture of an ECO'd level with the cells that the ECO added drawn in red"""

import argparse
import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay


def read_sizes(lef_files):
    sizes = {}
    macro = None
    for path in lef_files:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(def_file, patterns):
    units = None
    found = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_file) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = component.match(line)
                if match and any(fnmatch.fnmatchcase(match.group(1).replace("\\", ""), pattern) for pattern in patterns):
                    found.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)),
                                  match.group(5)))
    if units is None:
        raise ValueError(f"{def_file} gives no distance units")
    return units, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="name patterns of the added cells")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    units, cells = read_components(arguments.def_file, arguments.cells)
    if not cells:
        print(f"ECO PICTURE FAIL: no cell of {arguments.def_file} matches {' '.join(arguments.cells)}")
        return 1

    view = lay.LayoutView()
    index = view.load_layout(arguments.gds, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell

    # The added cells, on a layer of their own above every drawn layer
    marker = layout.layer(db.LayerInfo(10000, 0, "eco"))
    for name, master, x, y, orient in cells:
        if master not in sizes:
            print(f"ECO PICTURE FAIL: no LEF size for {master} of {name}")
            return 1
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x / units, y / units, x / units + width, y / units + height)
        top.shapes(marker).insert(box.enlarged(0.3, 0.3))

    # Routing layers M2 to M6 in grey beneath the added cells, the rest hidden
    view.add_missing_layers()
    for layer in view.each_layer():
        if layer.source_layer == 10000:
            layer.fill_color = 0xff0000
            layer.frame_color = 0xff0000
            layer.dither_pattern = 0
        elif layer.source_layer in (20, 30, 40, 50, 60) and layer.source_datatype == 0:
            shade = {20: 0x505050, 30: 0x606060, 40: 0x707070, 50: 0x808080, 60: 0x909090}[layer.source_layer]
            layer.fill_color = shade
            layer.frame_color = shade
            layer.dither_pattern = 1
        else:
            layer.visible = False
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(arguments.width * box.height() / box.width())
    view.save_image(arguments.out, arguments.width, height)
    print(f"ECO PICTURE: {len(cells)} added cells drawn in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
