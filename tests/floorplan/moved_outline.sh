#!/usr/bin/env bash
# The floorplan check must fail on a placed block whose die has grown by one row and one site.
# The copy is made from the level's own outline, as the DEF gives it.
# Usage: tests/floorplan/moved_outline.sh PLACED_DEF WORK_DIR (with the make environment)
set -uo pipefail
def=$1
work=$2
mkdir -p "$work"

# One site (0.054 um) wider and one row (0.27 um) taller, in the DEF's units
units=$(awk '/^UNITS DISTANCE MICRONS/ {print $4; exit}' "$def")
if ! read -r width height < <(awk '/^DIEAREA \( 0 0 \) \( [0-9]+ [0-9]+ \) ;$/ {print $7, $8; exit}' "$def") || [[ -z $units ]]; then
  echo "moved_outline: no units or no DIEAREA ( 0 0 ) ( X Y ) in $def"
  exit 1
fi
site=$((units * 54 / 1000))
row=$((units * 270 / 1000))
sed "s/^DIEAREA ( 0 0 ) ( $width $height ) ;/DIEAREA ( 0 0 ) ( $((width + site)) $((height + row)) ) ;/" "$def" \
  > "$work/moved_outline.def"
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
