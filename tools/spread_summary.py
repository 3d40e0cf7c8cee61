#!/usr/bin/env python3
"""Block cell counts of the synthesis settings, four slices and the top."""
import re
import sys

spread_dir, settings = sys.argv[1], sys.argv[2:]


def standard_cells(level, setting):
    path = f"{spread_dir}/{level}/{setting}/cells.rpt"
    with open(path) as report:
        for line in report:
            match = re.match(r"^standard_cells (\d+)$", line)
            if match:
                return int(match.group(1))
    sys.exit(f"{path}: no standard_cells line")


rows = []
for setting in settings:
    slice_cells = standard_cells("pifo_slice", setting)
    top_cells = standard_cells("iller_pifo", setting)
    rows.append((setting, slice_cells, top_cells, 4 * slice_cells + top_cells))

if rows[0][0] != "release":
    sys.exit("the first setting must be the release setting")
release_block = rows[0][3]
print(f"{'setting':<15} {'slice':>7} {'top':>7} {'block':>8} {'move':>7}")
for setting, slice_cells, top_cells, block in rows:
    move = 100.0 * (block - release_block) / release_block
    print(f"{setting:<15} {slice_cells:>7} {top_cells:>7} {block:>8} {move:>+6.2f}%")
largest = max(abs(block - release_block) for *_, block in rows) / release_block
print(f"largest move {100.0 * largest:.2f}%")
