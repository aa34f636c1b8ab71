#!/usr/bin/env python3
import argparse
import fnmatch
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--empty", nargs="*", default=[], help="cells that may stay without layout")
    return parser.parse_args()


def main():
    args = parse_arguments()

    # The technology's LEF paths count from the DEF's folder, so they are
    # replaced by the full paths given here; a wrong path would only warn and
    # drop the vias.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Cells keep only their name from the LEF; the layout comes from the GDS.
    # Vias that the DEF defines stay as they were read.
    placed = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            placed.add(cell.name)

    for gds in args.gds:
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    missing = []
    for cell in merged.each_cell():
        if cell.name in placed and cell.is_empty():
            if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
                missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    merged.write(args.out)
    print(f"gds: wrote {args.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
