#!/usr/bin/env python3
"""Cells by type, flops and Vt shares of a flat gate netlist."""
import re
import sys

SLVT_LIMIT = 0.28

netlist_path, top, report_path = sys.argv[1:4]

declaration = re.compile(r"^\s*(module|endmodule|input|output|inout|wire|assign|\)|\.|//)")
instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")

cells = {}
inside = False
with open(netlist_path) as netlist:
    for number, raw in enumerate(netlist, 1):
        line = raw.rstrip("\n")
        if re.match(r"^\s*module\s+" + re.escape(top) + r"\b", line):
            inside = True
            continue
        if not inside or not line.strip():
            continue
        if re.match(r"^\s*endmodule\b", line):
            break
        if match := instance.match(line):
            cells[match.group(1)] = cells.get(match.group(1), 0) + 1
        elif not declaration.match(line) and not line.startswith(" " * 4):
            sys.exit(f"{netlist_path}:{number}: line not understood: {line}")

if not cells:
    sys.exit(f"{netlist_path}: no cells in module {top}")

flavours = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
by_vt = {name: 0 for name in flavours.values()}
others = {}
flops = latches = clock_gates = 0
for name, count in cells.items():
    match = re.match(r"^(\w+?)_ASAP7_75t_(L|SL|R)$", name)
    if not match:
        others[name] = count
        continue
    base, flavour = match.groups()
    by_vt[flavours[flavour]] += count
    if base.startswith(("DFF", "SDF")):
        flops += count
    elif base.startswith(("DHL", "DLL")):
        latches += count
    elif base.startswith("ICG"):
        clock_gates += count

standard = sum(by_vt.values())
slvt_share = by_vt["SLVT"] / standard

lines = [
    f"design {top}",
    f"cells {sum(cells.values())}",
    f"standard_cells {standard}",
    f"flops {flops}",
    f"latches {latches}",
    f"clock_gates {clock_gates}",
]
for vt, count in by_vt.items():
    lines.append(f"{vt.lower()}_cells {count} {100 * count / standard:.1f}%")
lines.append(f"slvt_limit {100 * SLVT_LIMIT:.0f}% {'met' if slvt_share <= SLVT_LIMIT else 'MISSED'}")
for name, count in sorted(others.items()):
    lines.append(f"instances_of {name} {count}")
lines.append("")
lines.append(f"{'cell':<32} {'count':>8}")
for name, count in sorted(cells.items(), key=lambda item: (-item[1], item[0])):
    lines.append(f"{name:<32} {count:>8}")

with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
