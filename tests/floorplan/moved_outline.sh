#!/usr/bin/env bash
# The floorplan check must fail on a placed block whose die has grown by one row and one site.
# Usage: tests/floorplan/moved_outline.sh PLACED_DEF WORK_DIR (with the make environment)
set -uo pipefail
def=$1
work=$2
mkdir -p "$work"

sed 's/^DIEAREA ( 0 0 ) ( 154170 308340 ) ;/DIEAREA ( 0 0 ) ( 154224 308610 ) ;/' "$def" > "$work/moved_outline.def"
if cmp -s "$def" "$work/moved_outline.def"; then
  echo "moved_outline: the copy is unchanged"
  exit 1
fi
if STAGE_INPUT=$work/moved_outline.def $PNR_RUN scripts/check_floorplan.tcl > "$work/moved_outline.log" 2>&1; then
  echo "moved_outline: the floorplan check passed a moved outline"
  exit 1
fi
echo "moved_outline: failed as it must"
grep 'FAIL' "$work/moved_outline.log"

# Grown netlist: 4,000 decap cells (about 1,300 um2) added to the synthesized netlist, so the cells
# exceed the starting utilization on the same core
awk '/^endmodule/ && !done {for (i = 0; i < 4000; i++) print "  DECAPx10_ASAP7_75t_R grown_" i " ();"; done = 1} {print}' \
  "$SYNTH_NETLIST" > "$work/grown_netlist.v"
if STAGE_INPUT=$def CHECKS_DIR=$work SYNTH_NETLIST=$work/grown_netlist.v $PNR_RUN scripts/utilization.tcl \
    > "$work/grown_netlist.log" 2>&1; then
  echo "grown_netlist: the utilization check passed 1,300 um2 more cells"
  exit 1
fi
if ! grep -q '^utilization: fail' "$work/grown_netlist.log"; then
  echo "grown_netlist: the utilization check stopped without its verdict, see $work/grown_netlist.log"
  exit 1
fi
echo "grown_netlist: failed as it must"
grep '^utilization' "$work/grown_netlist.log" | head -n 1
