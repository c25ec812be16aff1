# ------------------------------------------------------------------
# def2gds.py : routed DEF merged with cell layouts into GDS
# ------------------------------------------------------------------
"""Streams a routed DEF to GDS with KLayout.

The DEF is read against the LEF files with the layer map of the
platform's technology file. Every cell that the DEF places is then
emptied and filled from the cell GDS files, so the GDS holds drawn
layouts, not LEF abstracts. A cell that no GDS file defines is an
error unless its name matches --allow-empty.
"""

import argparse
import os
import re
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--layer-map", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--allow-empty", default="^$", help="regular expression of cells without layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_args()
    for path in [args.def_file, args.tech_lef, args.layer_map] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"def2gds: missing input {path}")

    # Reader options of the technology, with the LEF files given here
    technology = db.Technology()
    technology.load(args.layer_map)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(p) for p in [args.tech_lef] + args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"def2gds: expected one top cell, found {len(top_cells)}")
    top = top_cells[0]

    # LEF abstracts out, drawn layouts in. Vias stay as the DEF made them.
    masters = set()
    for path in args.lef:
        with open(path) as stream:
            masters.update(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), re.MULTILINE))
    placed = [layout.cell(index) for index in top.each_child_cell()
              if layout.cell(index).name in masters]
    for cell in placed:
        cell.clear()
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, gds_options)

    missing = []
    allow = re.compile(args.allow_empty)
    for cell in placed:
        if cell.is_empty() and not allow.match(cell.name):
            missing.append(cell.name)
    if missing:
        sys.exit("def2gds: no layout for " + ", ".join(sorted(missing)))

    # Cells of the GDS files that the design does not use
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used and cell.cell_index() != top.cell_index():
            if cell.parent_cells() == 0:
                layout.delete_cell_rec(cell.cell_index())

    layout.write(args.out)
    print(f"def2gds: {top.name} with {len(placed)} cell masters written to {args.out}")


if __name__ == "__main__":
    main()
