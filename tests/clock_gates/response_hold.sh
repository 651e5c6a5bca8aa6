#!/usr/bin/env bash
# DR-10 check of the crossing's held read word in reset, on the RTL and on a copy whose reset opens its load
# Usage: tests/clock_gates/response_hold.sh [WORK_DIR]
set -euo pipefail
: "${SIM_RUN:?set SIM_RUN to the simulator command}" "${SIM_TOP:?}" "${SIM_TIMESCALE:?}"
cd "$(dirname "$0")/../.."
work=$(mkdir -p "${1:-build/response_hold}" && cd "${1:-build/response_hold}" && pwd)
files=$(python3 -c 'import json; print(" ".join(f.split("/")[-1] for f in json.load(open("design.json"))["files"]))')
models="tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv"

# Reset opens the load of the held read word
# The register file's read word must be opened too, because it has no reset term and would hand the
# crossing the same value again. In reset it takes the table word, the other branch of its multiplexer.
rm -rf "$work/rtl_reset_load"
cp -r rtl "$work/rtl_reset_load"
sed -i 's/^    if (access_done) begin$/    if (access_done || rst) begin/' "$work/rtl_reset_load/ppe_cfg_cdc.sv"
sed -i 's/^    end else if (tbl_req && tbl_ack) begin$/    end else if ((tbl_req \&\& tbl_ack) || rst) begin/' \
  "$work/rtl_reset_load/ppe_regfile.sv"
for file in ppe_cfg_cdc.sv ppe_regfile.sv; do
  if diff -q "rtl/$file" "$work/rtl_reset_load/$file" >/dev/null; then
    echo "response_hold: the sed changed nothing in rtl/$file"
    exit 1
  fi
done

# File lists
file_list() {
  for f in $files; do echo "$1/$f"; done
  printf '%s\n' $models tb/arosa_ppe_tb.sv
}
file_list rtl > "$work/rtl.f"
file_list "$work/rtl_reset_load" > "$work/reset_load.f"

run() {
  local copy=$1 seed=$2
  $SIM_RUN $SIM_TIMESCALE -f "$work/$copy.f" $SIM_TOP arosa_ppe_tb +test=resets +seed="$seed" +cfg_ns=1.1 \
    +period_ns=0.78125 > "$work/$copy.resets.seed$seed.log" 2>&1
}

# RTL, resets seeds 1 to 3
status=0
for seed in 1 2 3; do
  log="$work/rtl.resets.seed$seed.log"
  code=0
  run rtl "$seed" || code=$?
  if (( code == 0 )) && [[ "$(tail -n 1 "$log")" == "BENCH PASS" ]] && ! grep -qiE 'assertion|response_held' "$log"; then
    echo "response_hold: RTL +seed=$seed passes"
  else
    echo "response_hold: RTL +seed=$seed fails (exit $code), see $log"
    grep -iE 'assertion|response_held|BENCH FAIL' "$log" | head -n 5 || true
    status=1
  fi
done

# Planted copy must trip response_held
tripped=0
for seed in 1 2 3; do
  log="$work/reset_load.resets.seed$seed.log"
  code=0
  run reset_load "$seed" || code=$?
  count=$(grep -c 'response_held' "$log" || true)
  if (( count > 0 )); then
    echo "response_hold: planted copy +seed=$seed trips response_held $count times (exit $code)"
    tripped=1
  else
    echo "response_hold: planted copy +seed=$seed does not trip response_held (exit $code), see $log"
  fi
done
if (( !tripped )); then
  status=1
fi

if (( status )); then
  echo "response_hold: fail"
  exit 1
fi
echo "response_hold: pass"
