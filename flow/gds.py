"""Stream a routed DEF to GDS with the cells' own layouts merged in."""

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks placed in the DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # LEF paths in the technology file count from the DEF's folder, and a
    # missing LEF only warns and drops the vias, so the files are named here.
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # Cells from LEF are outlines: empty them so that the GDS fills them in.
    # Vias drawn from the DEF keep their shapes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # The DEF reader turns a block's instance about its origin, before the
    # block's own layout is read, so a mirrored or turned copy lands beside
    # its place. DEF gives the lower-left corner of the turned outline: move
    # each copy back there.
    for instance in top.each_inst():
        if instance.cell.name not in args.blocks:
            continue
        trans = instance.dcplx_trans
        corner = instance.dbbox().p1
        place = kdb.DPoint(trans.disp.x, trans.disp.y)
        if corner != place:
            shift = kdb.DCplxTrans(place - corner)
            instance.dcplx_trans = shift * trans
            print(f"gds: {instance.cell.name} at {place} moved onto its outline, {trans} to {instance.dcplx_trans}")

    result = kdb.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if cell.cell_index() == result_top.cell_index():
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout and stays empty")
            else:
                print(f"gds: {cell.name} has no layout in the GDS files")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"gds: {cell.name} is not placed in {args.top}")
            errors += 1

    if errors:
        sys.exit(f"gds: {errors} faults, {args.out} not written")
    result.write(args.out)
    print(f"gds: wrote {args.out} with {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
