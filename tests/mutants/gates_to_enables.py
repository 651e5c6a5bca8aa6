#!/usr/bin/env python3
"""Clock gates of a flattened Yosys JSON netlist as clock enables"""
import json
import sys


def main():
    source, target, name = sys.argv[1:4]
    design = json.load(open(source))
    module = design["modules"][name]
    cells = module["cells"]
    latches = {cell["connections"]["Q"][0]: cell for cell in cells.values() if cell["type"] == "$dlatch"}
    # Clock and enable of each gated clock
    gated = {}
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

    # A flop on GCLK = CLK & latch takes D at a CLK edge when ENA | SE was 1 in the cycle before, which
    # is a flop on CLK enabled by the latch's D. This holds only while every register is on CLK and the
    # inputs change once a cycle, so a register on any other clock stops the script.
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

    # Latches as buffers, without an initial value
    passed = {bit for latch in latches.values() for bit in latch["connections"]["Q"]}
    for net in module["netnames"].values():
        if passed & set(net["bits"]):
            net.get("attributes", {}).pop("init", None)
    for latch in latches.values():
        latch["type"] = "$pos"
        latch["parameters"] = {"A_SIGNED": "0", "A_WIDTH": "1", "Y_WIDTH": "1"}
        latch["port_directions"] = {"A": "input", "Y": "output"}
        latch["connections"] = {"A": latch["connections"]["D"], "Y": latch["connections"]["Q"]}
    json.dump(design, open(target, "w"))
    print(f"{len(gated)} clock gates turned into enables; registers on one clock")


if __name__ == "__main__":
    main()
