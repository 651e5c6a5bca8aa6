#!/usr/bin/env bash
# Four-state simulation of the RTL through both resets
set -euo pipefail

work=$1
mkdir -p "$work"
printf '%s\n' $RTL_FILES tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv tests/xprop/x_check_tb.sv > "$work/files.f"

status=0
$SIM_RUN -f "$work/files.f" $SIM_TOP x_check_tb $SIM_SEED 1 > "$work/x_check.log" 2>&1 || status=$?
grep -vE 'warning' "$work/x_check.log" | head -n 60 || true
if (( status != 0 )) || ! grep -q '^X CHECK PASS' "$work/x_check.log"; then
  echo "x_check: fail (exit $status, log $work/x_check.log)"
  exit 1
fi
echo "x_check: pass"
