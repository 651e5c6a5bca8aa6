#!/usr/bin/env python3
"""Write a copy of a Liberty model with every timing group of one pin taken out, so that the
plain timer's model timing can be seen to fail on a port without arcs."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--pin", required=True)
    arguments = parser.parse_args()

    text = arguments.source.read_text()
    pin = re.search(r'\n    pin\("%s"\) \{\n.*?\n    \}\n' % re.escape(arguments.pin), text, re.S)
    if not pin:
        sys.exit(f"{arguments.source} has no pin {arguments.pin}")
    group, count = re.subn(r"\n      timing\(\) \{.*?\n      \}", "", pin.group(0), flags=re.S)
    if not count:
        sys.exit(f"{arguments.pin} has no timing groups")
    arguments.target.write_text(text[:pin.start()] + group + text[pin.end():])
    print(f"{arguments.target}: {count} timing groups of {arguments.pin} taken out")


if __name__ == "__main__":
    main()
