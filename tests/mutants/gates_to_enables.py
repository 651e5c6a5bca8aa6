#!/usr/bin/env python3
"""Turns the clock gates of a flattened Yosys JSON netlist into clock enables, for a single-clock proof.

gates_to_enables.py IN.json OUT.json MODULE

A clock gate here is the ICG model of tb/models: a latch that is open while CLK is low and holds ENA | SE,
and GCLK = CLK & latch. A flip-flop on GCLK takes its D at a rising edge of CLK exactly when the latch
holds 1 there, that is when ENA | SE was 1 in the cycle before the edge. In a model where every register
runs on CLK and inputs change once a cycle, that flip-flop is a flip-flop on CLK enabled by ENA | SE, and
the latch passes its D. The script rewrites the netlist so, and fails on a register of any other clock.
"""
import json
import sys


def main():
    source, target, name = sys.argv[1:4]
    design = json.load(open(source))
    module = design["modules"][name]
    cells = module["cells"]
    latches = {cell["connections"]["Q"][0]: cell for cell in cells.values() if cell["type"] == "$dlatch"}
    gated = {}  # gated clock bit: (clock bit, enable bit)
    for cell in cells.values():
        if cell["type"] != "$and" or len(cell["connections"]["Y"]) != 1:
            continue
        a, b = cell["connections"]["A"][0], cell["connections"]["B"][0]
        for clock, held in ((a, b), (b, a)):
            latch = latches.get(held)
            if latch and latch["connections"]["EN"] == [clock] and int(latch["parameters"]["EN_POLARITY"], 2) == 0:
                gated[cell["connections"]["Y"][0]] = (clock, latch["connections"]["D"][0])
    if len(gated) != len(latches):
        sys.exit(f"{len(latches)} latches, {len(gated)} of them in a clock gate")

    clocks = {}
    for cell_name, cell in cells.items():
        if cell["type"] not in ("$dff", "$dffe"):
            if cell["type"].startswith(("$adff", "$sdff", "$aldff", "$dffsr", "$ff", "$_")):
                sys.exit(f"{cell_name}: register type {cell['type']} is not handled")
            continue
        clock = cell["connections"]["CLK"][0]
        if clock not in gated:
            clocks[clock] = clocks.get(clock, 0) + 1
            continue
        base, enable = gated[clock]
        clocks[base] = clocks.get(base, 0) + 1
        cell["connections"]["CLK"] = [base]
        if cell["type"] == "$dff":
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["EN"] = [enable]
        else:
            sys.exit(f"{cell_name}: an enabled register on a gated clock is not handled")
    if len(clocks) != 1:
        sys.exit(f"registers on {len(clocks)} clocks after the rewrite: {clocks}")

    passed = {bit for latch in latches.values() for bit in latch["connections"]["Q"]}
    for net in module["netnames"].values():
        if passed & set(net["bits"]):
            net.get("attributes", {}).pop("init", None)  # no longer a register's output
    for latch in latches.values():
        latch["type"] = "$pos"
        latch["parameters"] = {"A_SIGNED": "0", "A_WIDTH": "1", "Y_WIDTH": "1"}
        latch["port_directions"] = {"A": "input", "Y": "output"}
        latch["connections"] = {"A": latch["connections"]["D"], "Y": latch["connections"]["Q"]}
    json.dump(design, open(target, "w"))
    print(f"{len(gated)} clock gates turned into enables; registers on one clock")


if __name__ == "__main__":
    main()
