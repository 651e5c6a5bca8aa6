#!/usr/bin/env bash
# Clock gate rules on bad copies of the routed netlist, each of which the check must fail
# Usage: tests/clock_gates/bad_gate_rules.sh NETLIST WORK_DIR
set -euo pipefail
netlist=$1
work=$2/gate_rules
rm -rf "$work"
mkdir -p "$work"

# Plants on the first inferred gate that has a register below it
python3 - "$netlist" "$work" <<'PY'
import re, sys
netlist, work = sys.argv[1:]
text = open(netlist).read()
cells = list(re.finditer(r"\n\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S))
pins = [dict((p, n.strip()) for p, n in re.findall(r"\.(\w+)\(([^()]*?)\)", c.group(3))) for c in cells]
loads = {}
for index, connections in enumerate(pins):
    for pin, net in connections.items():
        loads.setdefault(net, []).append((index, pin))

def registers_below(net):
    found, pending = [], [net]
    while pending:
        for index, pin in loads.get(pending.pop(), []):
            cell = cells[index].group(1)
            if cell.startswith(("BUF", "INV")) and pin == "A":
                pending.append(pins[index]["Y"])
            elif cell.startswith(("SDF", "DFF")) and pin == "CLK":
                found.append(index)
    return found

gates = [i for i, c in enumerate(cells) if c.group(1).startswith("ICG") and "clockgate" in c.group(2)]
gate = next((i for i in gates if registers_below(pins[i]["GCLK"])), None)
if gate is None:
    sys.exit("bad_gate_rules: no inferred gate with a register below it")
register = registers_below(pins[gate]["GCLK"])[0]
output = pins[register].get("QN") or pins[register].get("Q")
other = next(i for i in gates if i != gate)
block = cells[gate].group(0)
print(f"bad_gate_rules: planting on {cells[gate].group(2)}")

def plant(name, changes):
    copy = text
    for old, new in changes:
        copy = copy.replace(old, new, 1)
    if copy == text:
        sys.exit(f"bad_gate_rules: plant {name} changed nothing")
    open(f"{work}/{name}.v", "w").write(copy)

plant("test_enable_low", [(block, re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", block))])
plant("own_enable", [(block, re.sub(r"\.ENA\([^()]*\)", f".ENA({output})", block))])
# Three deep: the gate behind another inferred gate, which goes behind a unit gate
unit = next(i for i, c in enumerate(cells) if c.group(1).startswith("ICG") and "_gate" in c.group(2))
middle = cells[other].group(0)
plant("three_deep", [
    (middle, re.sub(r"\.CLK\([^()]*\)", f".CLK({pins[unit]['GCLK']})", middle)),
    (block, re.sub(r"\.CLK\([^()]*\)", f".CLK({pins[other]['GCLK']})", block)),
])
PY

# Each copy must fail
status=0
for plant in "test_enable_low:test enable comes from 1'b0" "own_enable:registers behind the gate" \
    "three_deep:3 gates deep"; do
  name=${plant%%:*}
  fault=${plant#*:}
  python3 scripts/clock_gate_rules.py "$work/$name.v" --report "$work/$name.tsv" > "$work/$name.log" 2>&1 || true
  if line=$(grep -m 1 -F "$fault" "$work/$name.log"); then
    echo "bad_gate_rules: $name fails as it must: $line"
  else
    echo "bad_gate_rules: $name does not show '$fault', see $work/$name.log"
    status=1
  fi
done
exit $status
