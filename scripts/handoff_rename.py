#!/usr/bin/env python3
"""Rename the block's cell in a hand-off view, in place.

A level other than the top module's own name delivers its views under the level's name, so that
a chip library can hold both blocks: the netlist's module, the abstract's macro, the SPEF's
design, the constraints' current design and the GDS top cell take the new name. Each view must
hold the old name exactly where this script expects it, or the script fails and leaves the file
as it was.

Usage: handoff_rename.py --from OLD --to NEW FILE...   (.v .lef .spef .sdc .gds)
A GDS needs the klayout module (the project's PYTHON_EXE); it is written without dates.
"""
import argparse
import os
import re
import sys


def text_rules(old, new):
    name = re.escape(old)
    return {
        ".v": [(rf"^module {name}(\s*\()", rf"module {new}\1", 1)],
        ".lef": [
            (rf"^MACRO {name}$", f"MACRO {new}", 1),
            (rf"^(\s*FOREIGN) {name}(\s)", rf"\1 {new}\2", 1),
            (rf"^END {name}$", f"END {new}", 1),
        ],
        ".spef": [(rf'^\*DESIGN "{name}"$', f'*DESIGN "{new}"', 1)],
        ".sdc": [(rf"^current_design {name}$", f"current_design {new}", 1)],
    }


def rename_text(path, old, new):
    suffix = os.path.splitext(path)[1]
    rules = text_rules(old, new).get(suffix)
    if rules is None:
        sys.exit(f"handoff_rename: no rule for {path}")
    with open(path) as handle:
        text = handle.read()
    for pattern, replacement, expected in rules:
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if count != expected:
            sys.exit(f"handoff_rename: {path}: '{pattern}' matched {count} times, expected {expected}")
    leftover = re.search(rf"^.*\b{re.escape(old)}\b.*$", text, flags=re.M)
    if leftover and suffix in (".v", ".lef"):
        # Instance and net names may hold the old name only as a part of a longer word.
        sys.exit(f"handoff_rename: {path} still names {old}: {leftover.group(0)[:120]}")
    with open(path + ".part", "w") as handle:
        handle.write(text)
    os.replace(path + ".part", path)


def rename_gds(path, old, new):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        sys.exit(f"handoff_rename: {path} has top cells {tops}, expected [{old}]")
    if layout.has_cell(new):
        sys.exit(f"handoff_rename: {path} already holds a cell {new}")
    layout.top_cell().name = new
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(path + ".part.gds", options)
    os.replace(path + ".part.gds", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--from", dest="old", required=True)
    parser.add_argument("--to", dest="new", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    if args.old == args.new:
        sys.exit("handoff_rename: the names are equal")
    for path in args.files:
        if path.endswith(".gds"):
            rename_gds(path, args.old, args.new)
        else:
            rename_text(path, args.old, args.new)
        print(f"handoff_rename: {path}: {args.old} -> {args.new}")


if __name__ == "__main__":
    main()
