#!/usr/bin/env bash
# Port activity of the block over the workload's streaming window, for the choice of clock gates
# Usage: scripts/port_activity.sh OUT.vcd
set -euo pipefail
: "${SIM_RUN:?}" "${SIM_TOP:?}" "${SIM_TIMESCALE:?}"
out=$1
work=$(dirname "$out")
mkdir -p "$work"

python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$work/files.f"
printf '%s\n' tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  tb/arosa_ppe_tb.sv scripts/port_dump.sv >> "$work/files.f"
plusargs=(+test=workload +period_ns=0.78125)

# Window start
# The bench prints the end of the table load, from which the block streams sub-bands.
$SIM_RUN $SIM_TIMESCALE -f "$work/files.f" $SIM_TOP arosa_ppe_tb "${plusargs[@]}" > "$work/workload.log" 2>&1
if [[ "$(tail -n 1 "$work/workload.log")" != "BENCH PASS" ]]; then
  echo "port_activity: the workload fails on the RTL, see $work/workload.log"
  exit 1
fi
from=$(awk '$1 == "FIGURE" && $2 == "load_end_ns" {print $3}' "$work/workload.log")
if [[ -z $from ]]; then
  echo "port_activity: no FIGURE load_end_ns in $work/workload.log"
  exit 1
fi

# Dump
rm -f "$out"
$SIM_RUN $SIM_TIMESCALE -f "$work/files.f" $SIM_TOP arosa_ppe_tb $SIM_TOP port_dump "${plusargs[@]}" \
  +dump_file="$out" +dump_from_ns="$from" > "$work/dump.log" 2>&1
if [[ "$(tail -n 1 "$work/dump.log")" != "BENCH PASS" || ! -s $out ]]; then
  echo "port_activity: the dump run failed, see $work/dump.log"
  exit 1
fi
echo "port_activity: ports from $from ns to the end of the workload in $out"
