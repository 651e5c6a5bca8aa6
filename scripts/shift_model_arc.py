#!/usr/bin/env python3
"""Write a copy of a Liberty model with one table of one arc moved by a fixed time, so that the
model check can be seen to fail."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related-pin", help="left out for arcs without one, such as the clock tree arcs")
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--table", required=True, help="rise_constraint, cell_fall and the like")
    parser.add_argument("--shift", type=float, required=True, help="ps, added to every entry")
    parser.add_argument("--all", action="store_true", help="move the table in every matching arc, not just one")
    arguments = parser.parse_args()

    text = arguments.source.read_text()
    pin = re.search(r'\n    pin\("%s"\) \{\n.*?\n    \}\n' % re.escape(arguments.pin), text, re.S)
    if not pin:
        sys.exit(f"{arguments.source} has no pin {arguments.pin}")
    arcs = [
        arc for arc in re.finditer(r"timing\(\) \{.*?\n      \}", pin.group(0), re.S)
        if (f'related_pin : "{arguments.related_pin}";' in arc.group(0) if arguments.related_pin
            else "related_pin" not in arc.group(0))
        and f"timing_type : {arguments.timing_type};" in arc.group(0)
    ]
    if not arcs or (len(arcs) > 1 and not arguments.all):
        sys.exit(f"{len(arcs)} {arguments.timing_type} arcs from {arguments.related_pin} at {arguments.pin}")
    # From the last arc back, so that the earlier arcs keep their offsets
    for match in reversed(arcs):
        arc = match.group(0)
        table = re.search(r"%s\(\w+\) \{\s*values\((.*?)\);" % arguments.table, arc, re.S)
        if not table:
            sys.exit(f"no {arguments.table} table in that arc")
        values = re.sub(r"-?\d+(\.\d*)?(e-?\d+)?",
                        lambda number: "%g" % (float(number.group(0)) + arguments.shift), table.group(1))
        moved_arc = arc[:table.start(1)] + values + arc[table.end(1):]
        start = pin.start() + match.start()
        text = text[:start] + moved_arc + text[start + len(arc):]
    arguments.target.write_text(text)
    print(f"{arguments.target}: {arguments.timing_type} {arguments.table} of {arguments.pin} from "
          f"{arguments.related_pin} in {len(arcs)} arc(s) "
          f"moved by {arguments.shift:+g} ps")


if __name__ == "__main__":
    main()
