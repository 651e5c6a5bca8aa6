#!/usr/bin/env bash
# Equivalence of the last netlist of the flow with the RTL, with scan held off
set -euo pipefail

netlist=$1
work=$2
for file in "$netlist" tools/equiv.yaml.in; do
  if [[ ! -f $file ]]; then
    echo "equiv: no $file" >&2
    exit 1
  fi
done

# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in the
# real folder with every input one level below.
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# Reference from the RTL, without the scan outputs that layout adds
lib_flags=()
for lib in $EQUIV_LIBS; do
  lib_flags+=(--lib "$lib")
done
gatesyn ref --top "$DESIGN_TOP" -G "LANES=$LANES" "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# An x or undriven net in the reference needs golden_x: dont_care, else the netlist would
# have to match the value that X happens to take.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

# Netlist copy with scan_out made an internal wire
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");")
header = text[:header_end]
ports, count = re.subn(r",\s*scan_out\b|\bscan_out\s*,", "", header, count=1)
if count != 1:
    sys.exit("equiv: scan_out is not in the netlist's port list")
body, count = re.subn(r"\boutput\s+(\[15:0\]\s+)scan_out\s*;", r"wire \1scan_out;", text[header_end:], count=1)
if count != 1:
    sys.exit("equiv: no output declaration of scan_out in the netlist")
open(sys.argv[2], "w").write(ports + body)
PYTHON

# Synthesis stages as search hints
cp -r "$SYNTH_STAGES" "$work/in/stages"

# Job
libs=$(printf "'%s', " $EQUIV_LIBS)
sed -e "s|@TOP@|$DESIGN_TOP|g" -e "s|@LIBS@|${libs%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
  -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@WALL@|$EQUIV_WALL_S|" tools/equiv.yaml.in > "$work/job.yaml"

# Proof
# Only exit 0 is a proof. 1 is a difference, 2 no answer within the budget, and 3 to 5 a
# refused input or a tool that could not run.
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/equiv.log" 2>&1 || status=$?
tail -n 20 "$work/equiv.log"
case $status in
  0) echo "equiv: pass ($netlist, golden_x $golden_x)" ;;
  1) echo "equiv: fail, the netlist differs from the RTL" ;;
  2) echo "equiv: fail, no answer (undecided, or the budget of ${EQUIV_WALL_S} s ran out)" ;;
  *) echo "equiv: fail, exit $status (input refused or tool error)" ;;
esac
exit $(( status == 0 ? 0 : 1 ))
