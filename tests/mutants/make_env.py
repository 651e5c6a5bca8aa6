#!/usr/bin/env python3
"""Proof bench of a mutant: gold and gate on shared inputs"""
import argparse
import json
import re


def identifier(name):
    # Escaped where the name holds dots or brackets
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ports")
    parser.add_argument("assumptions")
    parser.add_argument("out")
    # --gold-only asserts nothing of its own, so the pasted file states lemmas on gold. --unequal leaves
    # out an exposed register that may differ, whose relation the pasted file asserts instead.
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
    lines.append(",\n".join(f"  input logic [{width - 1}:0] {identifier(name)}" for name, width in inputs))
    lines.append(");")
    for index, (name, width) in enumerate(outputs):
        lines.append(f"  logic [{width - 1}:0] gold_out{index}, gate_out{index};  // {name}")
        for side in sides:
            lines.append(f"  wire [{width - 1}:0] {identifier(side + '.' + name)} = {side}_out{index};")
    for side in sides:
        connections = [f"    .{identifier(name)}({identifier(name)})" for name, _ in inputs]
        connections += [f"    .{identifier(name)}({side}_out{index})" for index, (name, _) in enumerate(outputs)]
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
    # Assumptions and lemmas, over the inputs and the outputs \gold.NAME and \gate.NAME
    lines.append(open(assumptions_file).read().rstrip())
    lines.append("endmodule")
    open(out_file, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
