#!/usr/bin/env bash
# The pin check must fail on each bad copy: a moved pin, a swapped pin order and a wrong size.
# The copies are made from the level's own abstract: cfg_in_addr[0] one M4 pitch (0.048 um) higher,
# and the macro two rows (0.54 um) taller than its SIZE says.
# Usage: tests/pins/bad_inputs.sh LEF DEF PIN_ORDER WORK_DIR MACRO
set -uo pipefail
lef=$1
def=$2
order=$3
work=$4
top=$5
mkdir -p "$work"

# Bad copies
awk '/^  PIN cfg_in_addr\[0\]$/ {pin = 1} pin && /^ *RECT / && !done {
       printf "%s%s %.3f %s %.3f ;\n", substr($0, 1, index($0, "RECT") - 1), "RECT  " $2, $3 + 0.048, $4, $5 + 0.048
       done = 1; next }
     {print}' "$lef" > "$work/moved_pin.lef"
sed 's/^\(\s*\)sb_in_valid sb_in_ready /\1sb_in_ready sb_in_valid /' "$order" > "$work/swapped.pin_order"
awk '/^  SIZE [0-9.]+ BY [0-9.]+ ;$/ && !done { printf "  SIZE %s BY %.2f ;\n", $2, $4 + 0.54; done = 1; next } {print}' \
  "$lef" > "$work/wrong_size.lef"
cmp -s "$lef" "$work/moved_pin.lef" && { echo "moved_pin: the copy is unchanged"; exit 1; }
cmp -s "$order" "$work/swapped.pin_order" && { echo "swapped: the copy is unchanged"; exit 1; }
cmp -s "$lef" "$work/wrong_size.lef" && { echo "wrong_size: the copy is unchanged"; exit 1; }

status=0
check() {
  local name=$1
  shift
  if python3 scripts/pin_check.py --top "$top" "$@" > "$work/$name.log" 2>&1; then
    echo "$name: the pin check passed a bad input"
    status=1
  else
    echo "$name: failed as it must"
    grep -m 2 'FAIL' "$work/$name.log"
  fi
}
check moved_pin --lef "$work/moved_pin.lef" --def "$def" --pin-order "$order"
check swapped --lef "$lef" --def "$def" --pin-order "$work/swapped.pin_order"
check wrong_size --lef "$work/wrong_size.lef" --def "$def" --pin-order "$order"
exit $status
