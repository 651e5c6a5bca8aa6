"""Stream the routed DEF to GDS with the standard-cell layouts merged in."""

import argparse
import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros without a layout, kept as their LEF abstract")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with the technology's layer map
    # The LEF files are given by absolute path, because the technology file names its own
    # relative to the DEF, and a DEF read from another folder would silently lose its vias.
    technology = db.Technology()
    technology.load(args.tech)
    def_options = technology.load_layout_options
    lefdef = def_options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, def_options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no top cell {args.top}")

    # Cell layouts
    # A cell that the GDS files hold replaces the abstract that the DEF reader made from its LEF.
    gds_cells = set()
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        gds_cells.update(cell.name for cell in library.each_cell())
        layout.read(path, gds_options)

    # Every placed cell has a layout, except the black boxes
    macros = lef_macros(args.lef[1:])
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted(name for name in used & macros if name not in gds_cells and name not in args.black_box)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {', '.join(missing[:10])}")
    black_boxes = sorted(used & set(args.black_box))

    # Library cells that the block does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # No dates in the library and cell headers, so that the same layout gives the same bytes
    options = db.SaveLayoutOptions()
    options.set_format_from_filename(args.out)
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"{args.out}: {len(used)} cells under {args.top}, black boxes {' '.join(black_boxes) or 'none'}")


if __name__ == "__main__":
    main()
