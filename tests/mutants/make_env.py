#!/usr/bin/env python3
"""Writes the proof bench of a mutant: gold and gate side by side on shared inputs, every output asserted equal.

make_env.py PORTS.json ASSUMPTIONS.sv OUT.sv

PORTS.json is the Yosys JSON of the module gold (ports only are read). The gate module has the same ports,
because both are cut at the same instances. ASSUMPTIONS.sv is pasted into the bench: the legal inputs of the
specification that the proof assumes, written over the input names.
"""
import json
import re
import sys


def ident(name):
    """A Verilog identifier for a port name, escaped where it holds dots or brackets."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def main():
    ports_file, assumptions_file, out_file = sys.argv[1:4]
    module = json.load(open(ports_file))["modules"]["gold"]
    ports = module["ports"]
    inputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "input"]
    outputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "output"]
    lines = ["// Written by tests/mutants/make_env.py: gold and gate on shared inputs, every output equal", "module env ("]
    lines.append(",\n".join(f"  input logic [{width - 1}:0] {ident(name)}" for name, width in inputs))
    lines.append(");")
    for index, (name, width) in enumerate(outputs):
        lines.append(f"  logic [{width - 1}:0] gold_out{index}, gate_out{index};  // {name}")
    for side in ("gold", "gate"):
        connections = [f"    .{ident(name)}({ident(name)})" for name, _ in inputs]
        connections += [f"    .{ident(name)}({side}_out{index})" for index, (name, _) in enumerate(outputs)]
        lines.append(f"  {side} u_{side} (\n" + ",\n".join(connections) + "\n  );")
    lines.append("  always @* begin")
    for index, (name, _) in enumerate(outputs):
        lines.append(f"    assert (gold_out{index} == gate_out{index});  // {name}")
    lines.append("  end")
    lines.append(open(assumptions_file).read().rstrip())
    lines.append("endmodule")
    open(out_file, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
