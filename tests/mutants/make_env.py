#!/usr/bin/env python3
"""Writes the proof bench of a mutant: gold and gate side by side on shared inputs, every output asserted equal.

make_env.py PORTS.json ASSUMPTIONS.sv OUT.sv [--gold-only] [--unequal NAME ...]

With --gold-only the bench holds gold alone and asserts nothing of its own: ASSUMPTIONS.sv then states lemmas.
--unequal leaves out the assertion for an output that gold and gate may differ in (a register that a proof
exposed as an output, whose relation ASSUMPTIONS.sv then asserts instead).

PORTS.json is the Yosys JSON of the module gold (ports only are read). The gate module has the same ports,
because both are cut at the same instances. ASSUMPTIONS.sv is pasted into the bench: the legal inputs of the
specification that the proof assumes, written over the input names, or a lemma proven elsewhere, written over
gold's outputs as \\gold.NAME (a signal of gold that the proof exposed as an output is such an output).
"""
import argparse
import json
import re


def ident(name):
    """A Verilog identifier for a port name, escaped where it holds dots or brackets."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ports")
    parser.add_argument("assumptions")
    parser.add_argument("out")
    parser.add_argument("--gold-only", action="store_true")
    parser.add_argument("--unequal", nargs="*", default=[])
    args = parser.parse_args()
    ports_file, assumptions_file, out_file = args.ports, args.assumptions, args.out
    sides = ("gold",) if args.gold_only else ("gold", "gate")
    module = json.load(open(ports_file))["modules"]["gold"]
    ports = module["ports"]
    inputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "input"]
    outputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "output"]
    lines = ["// Written by tests/mutants/make_env.py: gold and gate on shared inputs, every output equal", "module env ("]
    lines.append(",\n".join(f"  input logic [{width - 1}:0] {ident(name)}" for name, width in inputs))
    lines.append(");")
    for index, (name, width) in enumerate(outputs):
        lines.append(f"  logic [{width - 1}:0] gold_out{index}, gate_out{index};  // {name}")
        for side in sides:
            lines.append(f"  wire [{width - 1}:0] {ident(side + '.' + name)} = {side}_out{index};")
    for side in sides:
        connections = [f"    .{ident(name)}({ident(name)})" for name, _ in inputs]
        connections += [f"    .{ident(name)}({side}_out{index})" for index, (name, _) in enumerate(outputs)]
        lines.append(f"  {side} u_{side} (\n" + ",\n".join(connections) + "\n  );")
    if len(sides) == 2:
        lines.append("  always @* begin")
        for index, (name, _) in enumerate(outputs):
            if name not in args.unequal:
                lines.append(f"    assert (gold_out{index} == gate_out{index});  // {name}")
        lines.append("  end")
    missing = set(args.unequal) - {name for name, _ in outputs}
    if missing:
        parser.error(f"--unequal names no output: {sorted(missing)}")
    lines.append(open(assumptions_file).read().rstrip())
    lines.append("endmodule")
    open(out_file, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
