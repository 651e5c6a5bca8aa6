#!/usr/bin/env python3
"""Clock gate rules on a flat netlist (design review DR-2, DR-10 and the release 1.2 plan).

Every clock gate cell must take its test enable from the scan enable port, must not take its
enable from a register that it clocks itself, and may sit at most one gate below another gate.
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ASYNC", "ICG", "fakeram")
PASS_THROUGH = ("BUF", "INV", "HB")


def fail(message):
    print(f"clock_gate_rules: {message}")
    sys.exit(1)


def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        inputs.update(name.strip() for name in match.group(1).split(","))
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign", "inout"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
            net = pin.group(2).strip()
            if net:
                connections[pin.group(1)] = net
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        fail(f"no instances in {path}")
    return inputs, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    inputs, instances = parse(args.netlist)
    if args.scan_enable not in inputs:
        fail(f"no input port {args.scan_enable}")

    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def is_kind(name, prefixes):
        return instances[name][0].startswith(prefixes)

    # Test enable back to its port through buffers and inverters
    def source_of(net):
        inversions = 0
        while net in driver:
            name, _ = driver[net]
            cell, pins = instances[name]
            if not cell.startswith(PASS_THROUGH) or "A" not in pins:
                return None, inversions
            inversions += cell.startswith("INV")
            net = pins["A"]
        return net, inversions

    # Gates above a gate, through clock buffers
    def gate_above(name):
        net = instances[name][1].get("CLK")
        while net in driver:
            above, _ = driver[net]
            cell, pins = instances[above]
            if cell.startswith("ICG"):
                return above
            if not cell.startswith(PASS_THROUGH):
                return None
            net = pins["A"]
        return None

    # Registers clocked by a gate, through clock buffers but no further gate
    def clocked_by(name):
        found = set()
        pending = [instances[name][1]["GCLK"]]
        while pending:
            net = pending.pop()
            for load, pin in loads[net]:
                cell, pins = instances[load]
                if cell.startswith(PASS_THROUGH) and "Y" in pins:
                    pending.append(pins["Y"])
                elif not cell.startswith("ICG"):
                    found.add(load)
        return found

    # Registers in the enable's fan-in cone
    def enable_sources(name):
        sources = set()
        seen = set()
        pending = [instances[name][1]["ENA"]]
        while pending:
            net = pending.pop()
            if net in seen or net not in driver:
                continue
            seen.add(net)
            source, _ = driver[net]
            if is_kind(source, SEQUENTIAL):
                sources.add(source)
                continue
            for pin, input_net in instances[source][1].items():
                if pin not in OUTPUT_PINS:
                    pending.append(input_net)
        return sources

    gates = sorted(name for name, (cell, _) in instances.items() if cell.startswith("ICG"))
    if not gates:
        fail("no clock gate cells in the netlist")
    faults = []
    depth_count = collections.Counter()
    rows = []
    for gate in gates:
        pins = instances[gate][1]
        missing = [pin for pin in ("CLK", "ENA", "SE", "GCLK") if pin not in pins]
        if missing:
            faults.append(f"{gate}: pins {' '.join(missing)} are not connected")
            continue
        port, inversions = source_of(pins["SE"])
        if port != args.scan_enable or inversions % 2:
            faults.append(f"{gate}: test enable comes from {port or pins['SE']}, not from {args.scan_enable}")
        registers = clocked_by(gate)
        own = sorted(enable_sources(gate) & registers)
        if own:
            faults.append(f"{gate}: enable comes from {len(own)} registers behind the gate, such as {own[0]}")
        depth = 1
        above = gate_above(gate)
        chain = above
        while chain:
            depth += 1
            chain = gate_above(chain)
        if depth > 2:
            faults.append(f"{gate}: {depth} gates deep")
        depth_count[depth] += 1
        rows.append((gate, instances[gate][0], depth, above or "-", len(registers)))

    with open(args.report, "w") as report:
        report.write("gate\tcell\tdepth\tbehind\tregisters\n")
        for row in rows:
            report.write("\t".join(str(field) for field in row) + "\n")
    print(f"clock_gate_rules: {len(gates)} gates, depth " +
          ", ".join(f"{depth}: {count}" for depth, count in sorted(depth_count.items())))
    for fault in faults:
        print(f"clock_gate_rules: {fault}")
    if faults:
        fail(f"{len(faults)} faults")
    print("clock_gate_rules: pass")


if __name__ == "__main__":
    main()
