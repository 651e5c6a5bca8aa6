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
