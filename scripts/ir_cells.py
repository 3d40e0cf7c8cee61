"""Static drop in each 48 um bump cell of the top, from sign-off's pin voltages."""

import argparse
import csv
import math
import sys


def read_sites(bump_map):
    sites = []
    with open(bump_map) as handle:
        for row in csv.DictReader(handle):
            sites.append((row["site"], row["net"], float(row["x_um"]), float(row["y_um"]), row["monitor"] == "1"))
    if not sites:
        sys.exit(f"ir_cells: no sites in {bump_map}")
    return sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bump-map", required=True)
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the sign-off corner, V")
    parser.add_argument("--voltages", nargs=2, metavar=("VDD_CSV", "VSS_CSV"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sites = read_sites(args.bump_map)
    lines = []
    for net, path in zip(("VDD", "VSS"), args.voltages):
        worst = {}
        pins = 0
        with open(path) as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or header[-1] != "Voltage" or header[3] != "X location":
                sys.exit(f"ir_cells: {path} does not start with the expected header")
            for row in reader:
                if len(row) != len(header):
                    sys.exit(f"ir_cells: unparsed line in {path}: {row}")
                x = float(row[3])
                y = float(row[4])
                volts = float(row[5])
                drop = args.supply - volts if net == "VDD" else volts
                # Each pin belongs to the cell of the nearest site, whatever its net
                site = min(sites, key=lambda s: math.hypot(s[2] - x, s[3] - y))
                if drop > worst.get(site[0], (-1.0, None))[0]:
                    worst[site[0]] = (drop, (x, y, row[0]))
                pins += 1
        if not pins:
            sys.exit(f"ir_cells: no pins in {path}")
        lines.append(f"{net}: {pins} pins")
        lines.append(f"{'cell':8} {'bump':4} {'monitor':7} {'drop_mV':>8} {'drop_pct':>8}  worst pin")
        ranked = sorted(worst.items(), key=lambda item: -item[1][0])
        for name, (drop, (x, y, instance)) in ranked:
            site = next(s for s in sites if s[0] == name)
            lines.append(f"{name:8} {site[1]:4} {'yes' if site[4] else 'no':7} {drop * 1000:8.2f} "
                         f"{100 * drop / args.supply:8.3f}  {instance} ({x:.2f}, {y:.2f})")
        name, (drop, _) = ranked[0]
        lines.append(f"worst {net} cell: {name}, {100 * drop / args.supply:.3f}% of {args.supply} V")
        lines.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    for line in lines:
        if line.startswith("worst"):
            print(line)


if __name__ == "__main__":
    main()
