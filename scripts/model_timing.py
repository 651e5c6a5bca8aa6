#!/usr/bin/env python3
"""Judge the timing of the block's Liberty models in the plain timer: every port of each corner's
model must be timed in one of the modes, and every run must have finished.

Each run is the model side of the model check (scripts/model_check.tcl) run by the plain timer on
a wrapper of one instance, in the functional mode, the shift mode, or the shift mode with the scan
enable free. A port is timed when
- a clock input has both its insertion rows,
- another input has a setup and a hold arc to some clock, or a bound without clock latency,
- an output has a latest and an earliest clock-to-out.
The figures are also set against the routed block's own (the model check's block side) and the
largest difference is reported, but not judged: the two timers model the input drivers apart."""

import argparse
import csv
import re
import sys
from pathlib import Path


def read_run(path):
    """Rows of a run and the ports that it lists. A missing, empty or cut-short file fails."""
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing: the run did not finish")
    rows = {}
    ports = {}
    with path.open() as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["arc"] == "port":
                ports[row["port"]] = row["direction"]
                continue
            rows[(row["port"], row["arc"], row["edge"], row["clock"])] = row
    if not ports:
        raise ValueError(f"{path} lists no ports")
    # The clock insertion rows come last, so a run that stopped early has none.
    if not any(key[1].startswith("insertion") for key in rows):
        raise ValueError(f"{path} has no clock insertion rows: the run stopped early")
    return rows, ports


def model_ports(library):
    """The model's pins with their directions, from the Liberty text"""
    text = library.read_text()
    found = {name: direction for name, direction in
             re.findall(r'\n    pin\("([^"]+)"\) \{\n      direction : (\w+);', text)}
    if not found:
        raise ValueError(f"{library} has no pins")
    return found


def timed(port, direction, arcs):
    if direction == "output":
        return {"out_max", "out_min"} <= arcs
    if {"insertion_min", "insertion_max"} <= arcs:
        return True
    return ("setup" in arcs and "hold" in arcs) or "max_delay" in arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="the plain timer's CORNER_MODE.tsv files")
    parser.add_argument("--block-dir", type=Path, required=True, help="the model check's block_CORNER_MODE.tsv files")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--model", action="append", default=[], help="CORNER=LIBERTY")
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()

    models = dict(entry.split("=", 1) for entry in arguments.model)
    lines = ["Liberty models in the plain timer, one wrapper a corner and mode", ""]
    failures = []
    for corner in arguments.corners:
        if corner not in models:
            failures.append(f"{corner}: no model given")
            continue
        ports = model_ports(Path(models[corner]))
        arcs = {port: set() for port in ports}
        modes_of = {port: set() for port in ports}
        largest = (0.0, None)
        for mode in arguments.modes:
            run = f"{corner}_{mode}"
            try:
                rows, listed = read_run(arguments.dir / f"{run}.tsv")
                block_rows, _ = read_run(arguments.block_dir / f"block_{run}.tsv")
            except (OSError, ValueError) as error:
                failures.append(f"{run}: {error}")
                continue
            missing = set(ports) - set(listed)
            if missing:
                failures.append(f"{run}: the wrapper lacks {len(missing)} ports of the model, such as {sorted(missing)[0]}")
            timed_here = set()
            for key, row in rows.items():
                port, arc = key[0], key[1]
                if port not in arcs:
                    failures.append(f"{run}: {port} is not a pin of the model")
                    continue
                arcs[port].add(arc)
                timed_here.add(port)
                modes_of[port].add(mode)
                if not arc.startswith("insertion") and key in block_rows:
                    difference = float(row["value_ps"]) - float(block_rows[key]["value_ps"])
                    if abs(difference) > abs(largest[0]):
                        largest = (difference, f"{port} {arc} {key[2]}, {mode}")
            lines.append(f"{run}: {len(rows)} arcs on {len(timed_here)} of {len(ports)} ports")
        untimed = sorted(port for port, direction in ports.items() if not timed(port, direction, arcs[port]))
        for port in untimed:
            failures.append(f"{corner}: {port} ({ports[port]}) has no timed arcs in the plain timer "
                            f"(found: {', '.join(sorted(arcs[port])) or 'none'})")
        lines.append(f"{corner}: {len(ports) - len(untimed)} of {len(ports)} ports timed; largest difference "
                     f"from the block (not judged): {largest[0]:+.2f} ps ({largest[1]})")
        lines.append("")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"model timing: {'FAIL' if failures else 'PASS'}")
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
