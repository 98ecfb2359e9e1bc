"""Stream a routed DEF to GDS with the cells' own layout in place of their LEF views."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layout of the cells")
    parser.add_argument("--black-box", default="", help="masters that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH THE PLATFORM'S LAYER MAP
    # LEF paths are given whole, since the technology file's own paths count
    # from the DEF's folder and a miss loses the vias with a warning only.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # CELL LAYOUT
    # Every master loses its LEF view and takes its drawn cell. Vias stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    used = set(top.called_cells())
    boxes = re.compile(args.black_box) if args.black_box else None
    empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
    missing = [name for name in empty if not (boxes and boxes.fullmatch(name))]
    if missing:
        sys.exit(f"{len(missing)} masters have no layout: {' '.join(missing[:20])}")
    for name in empty:
        print(f"black box: {name}")

    # TOP TREE ONLY
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    result.write(args.out)
    print(f"wrote {args.out}: {len(used)} cells under {args.top}")


if __name__ == "__main__":
    main()
