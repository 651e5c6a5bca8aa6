#!/usr/bin/env python3
"""Compare the port timing of the block's Liberty models with that of the routed block."""

import argparse
import bisect
import csv
import re
import sys
from pathlib import Path

# Scan ports are judged in the shift mode, the scan enable with the enable free, and all other
# ports, clocks and resets included, in the functional mode.
def judged_mode(port):
    if port == "scan_en":
        return "enable"
    if port.startswith(("scan_in", "scan_out")):
        return "shift"
    return "func"


def read_rows(path):
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing")
    rows = {}
    ports = {}
    with path.open() as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["arc"] == "port":
                ports[row["port"]] = row["direction"]
                continue
            key = (row["port"], row["arc"], row["edge"], row["clock"])
            if key in rows:
                raise ValueError(f"{path}: {key} appears twice")
            rows[key] = row
    if not ports:
        raise ValueError(f"{path} lists no ports")
    return rows, ports


def interpolate(indexes, values, x):
    if len(values) == 1:
        return values[0]
    at = min(max(bisect.bisect_left(indexes, x), 1), len(indexes) - 1)
    x0, x1 = indexes[at - 1], indexes[at]
    y0, y1 = values[at - 1], values[at]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


# The rising clock tree delays of a clock pin, as functions of the pin's slew
def tree_delays(library, pin):
    text = library.read_text()
    templates = {
        name: [float(value) for value in index.split(",")]
        for name, index in re.findall(r'lu_table_template\((\w+)\) \{[^}]*?index_1\("([^"]*)"\)', text)
    }
    match = re.search(r'\n    pin\("%s"\) \{\n(.*?)\n    \}\n' % re.escape(pin), text, re.S)
    if not match:
        raise ValueError(f"{library} has no pin {pin}")
    delays = {}
    for group in match.group(1).split("timing()")[1:]:
        kind = re.search(r"timing_type : (\w+);", group).group(1)
        table = re.search(r'cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)', group)
        if kind in ("min_clock_tree_path", "max_clock_tree_path") and table:
            values = [float(value) for value in table.group(2).split(",")]
            indexes = [0.0] if table.group(1) == "scalar" else templates[table.group(1)]
            if len(indexes) != len(values):
                raise ValueError(f"{library}: {kind} of {pin} has {len(values)} values for {len(indexes)} slews")
            delays[kind] = (indexes, values)
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="block_RUN.tsv and model_RUN.tsv files")
    parser.add_argument("--runs", nargs="+", required=True, help="CORNER_MODE names to judge")
    parser.add_argument("--model", action="append", default=[], help="CORNER=LIBERTY, for the clock tree delays")
    parser.add_argument("--limit", type=float, default=10.0, help="largest difference in ps")
    parser.add_argument("--tree-limit", type=float, default=0.2,
                        help="largest difference in ps of the clock tree arcs from the register latencies")
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()

    models = dict(entry.split("=", 1) for entry in arguments.model)
    failures = []
    judged = []
    judged_ports = set()
    all_ports = {}
    runs = [run.split("_", 1) for run in arguments.runs]
    for corner, mode in runs:
        try:
            block, block_ports = read_rows(arguments.dir / f"block_{corner}_{mode}.tsv")
            model, model_ports = read_rows(arguments.dir / f"model_{corner}_{mode}.tsv")
        except (OSError, ValueError) as error:
            failures.append(f"{corner} {mode}: {error}")
            continue
        all_ports.update(block_ports)
        for port in block_ports.keys() - model_ports.keys():
            failures.append(f"{port}: port missing in the model's wrapper ({corner} {mode})")
        trees = {}
        for port in sorted(block_ports):
            if judged_mode(port) != mode:
                continue
            judged_ports.add(port)
            block_keys = sorted(key for key in block if key[0] == port)
            model_keys = {key for key in model if key[0] == port}
            if not block_keys:
                failures.append(f"{port}: no timed arc in the block ({corner} {mode})")
            for key in block_keys:
                if key not in model_keys:
                    failures.append(f"{port}: {key[1]} {key[2]} to {key[3]} missing in the model ({corner} {mode})")
                    continue
                model_value = float(model[key]["value_ps"])
                if key[1].startswith("insertion"):
                    if corner not in models:
                        failures.append(f"{port}: no model named for {corner}, so its tree delay is unknown")
                        continue
                    if port not in trees:
                        trees[port] = tree_delays(Path(models[corner]), port)
                    kind = "min_clock_tree_path" if key[1] == "insertion_min" else "max_clock_tree_path"
                    if kind not in trees[port]:
                        failures.append(f"{port}: the model has no {kind} ({corner})")
                        continue
                    model_value += interpolate(*trees[port][kind], float(model[key]["slew_ps"]))
                block_value = float(block[key]["value_ps"])
                judged.append((port, key[1], key[2], key[3], corner, mode, model_value, block_value,
                               model_value - block_value))
            for key in sorted(model_keys.difference(block_keys)):
                failures.append(f"{port}: {key[1]} {key[2]} to {key[3]} is in the model but not in the block "
                                f"({corner} {mode})")
    judged_modes = {mode for corner, mode in runs}
    for port in sorted(all_ports):
        if judged_mode(port) in judged_modes and port not in judged_ports:
            failures.append(f"{port}: not judged")

    def limit(arc):
        return arguments.tree_limit if arc.startswith("insertion") else arguments.limit

    failures.extend(
        f"{port}: {arc} {edge} to {clock} differs by {difference:+.2f} ps ({corner} {mode})"
        for port, arc, edge, clock, corner, mode, _, _, difference in judged
        if abs(difference) > limit(arc)
    )

    with (arguments.report.with_suffix(".tsv")).open("w") as file:
        file.write("port\tarc\tedge\tclock\tcorner\tmode\tmodel_ps\tblock_ps\tdifference_ps\n")
        for row in judged:
            file.write("\t".join(row[:6]) + "\t%.2f\t%.2f\t%.2f\n" % row[6:])

    lines = [f"Liberty models against the routed block, limit {arguments.limit:g} ps, "
             f"{arguments.tree_limit:g} ps for the clock tree arcs", ""]
    corners = list(dict.fromkeys(corner for corner, mode in runs))
    for corner in corners:
        rows = [row for row in judged if row[4] == corner]
        if rows:
            worst = max(rows, key=lambda row: abs(row[8]))
            lines.append(f"{corner}: {len(rows)} arcs, largest difference {worst[8]:+.2f} ps "
                         f"({worst[0]} {worst[1]} {worst[2]}, {worst[5]})")
        else:
            lines.append(f"{corner}: no arc judged")
    lines.append("")

    # Buses by their worst bit, rise and fall together
    groups = {}
    for row in judged:
        key = (re.sub(r"\[\d+\]$", "[*]", row[0]), row[1], row[4])
        groups.setdefault(key, []).append(row)
    header = "%-18s %-14s %-5s %-4s %-8s %-6s %9s %9s %9s %5s" % (
        "port", "arc", "edge", "bit", "clock", "corner", "model_ps", "block_ps", "diff_ps", "arcs")
    lines.append(header)
    for (name, arc, corner), rows in sorted(groups.items(),
                                            key=lambda item: (corners.index(item[0][2]), item[0][0], item[0][1])):
        worst = max(rows, key=lambda row: abs(row[8]))
        bit = re.search(r"\[(\d+)\]$", worst[0])
        lines.append("%-18s %-14s %-5s %-4s %-8s %-6s %9.2f %9.2f %+9.2f %5d" % (
            name, arc, worst[2], bit.group(1) if bit else "-", worst[3], corner, worst[6], worst[7], worst[8],
            len(rows)))
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    passed = sum(1 for row in judged if abs(row[8]) <= limit(row[1]))
    lines.append(f"model check: {passed} passed, {len(failures)} failed")

    text = "\n".join(lines) + "\n"
    arguments.report.write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
