#!/usr/bin/env bash
# The pin check must fail on each bad copy: a moved pin, a swapped pin order and a wrong size.
# Usage: tests/pins/bad_inputs.sh LEF DEF PIN_ORDER WORK_DIR
set -uo pipefail
lef=$1
def=$2
order=$3
work=$4
mkdir -p "$work"

# Bad copies
sed 's/RECT  0 218.4 0.084 218.424 ;/RECT  0 218.448 0.084 218.472 ;/' "$lef" > "$work/moved_pin.lef"
sed 's/^\(\s*\)sb_in_valid sb_in_ready /\1sb_in_ready sb_in_valid /' "$order" > "$work/swapped.pin_order"
sed 's/SIZE 154.17 BY 308.34 ;/SIZE 154.17 BY 308.88 ;/' "$lef" > "$work/wrong_size.lef"
cmp -s "$lef" "$work/moved_pin.lef" && { echo "moved_pin: the copy is unchanged"; exit 1; }
cmp -s "$order" "$work/swapped.pin_order" && { echo "swapped: the copy is unchanged"; exit 1; }
cmp -s "$lef" "$work/wrong_size.lef" && { echo "wrong_size: the copy is unchanged"; exit 1; }

status=0
check() {
  local name=$1
  shift
  if python3 scripts/pin_check.py --top arosa_ppe "$@" > "$work/$name.log" 2>&1; then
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
