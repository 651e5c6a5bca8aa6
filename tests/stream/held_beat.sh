#!/usr/bin/env bash
# Forwarded beats behind a held own beat (specification, Input beats): the bench on the RTL at two
# and four lanes, which also prints the sub-band period with own sub-bands back to back (specification,
# Cycle budget), and on a planted copy whose stream port keeps a forwarded beat behind a held own
# beat, which must fail on the forwarding latency. The routed netlist is not run: one pass of the
# bench's first case took 569 s on the release 1.5 netlist and ended without a closing record.
# Usage: tests/stream/held_beat.sh [WORK_DIR]
set -euo pipefail
: "${SIM_RUN:?set SIM_RUN to the simulator command}" "${SIM_TOP:?}" "${SIM_TIMESCALE:?}"
cd "$(dirname "$0")/../.."
work=$(mkdir -p "${1:-build/checks/held_beat}" && cd "${1:-build/checks/held_beat}" && pwd)
files=$(python3 -c 'import json; print(" ".join(f.split("/")[-1] for f in json.load(open("design.json"))["files"]))')
bench=tests/stream/held_beat_tb.sv

# Run-time copies of the SRAM models whose words start at zero, so that the datapath of a pass with
# unloaded tables stays known (the bench checks the stream, not the spectrum)
mkdir -p "$work/models"
rams=
for ram in fakeram_256x64 fakeram_256x128; do
  sed '/^  logic \[[0-9]*:0\] mem \[0:255\];$/a\
  initial for (int i = 0; i < 256; i++) mem[i] = '"'"'0;' "tb/models/$ram.sv" > "$work/models/$ram.sv"
  if ! grep -q '^  initial for' "$work/models/$ram.sv"; then
    echo "held_beat: the sed changed nothing in tb/models/$ram.sv"
    exit 1
  fi
  rams="$rams $work/models/$ram.sv"
done

# Copies of the RTL: four lanes, and the planted stream port
rm -rf "$work/rtl_lanes4" "$work/rtl_no_pass"
cp -r rtl "$work/rtl_lanes4"
sed -i 's/^  parameter int LANES = 2$/  parameter int LANES = 4/' "$work/rtl_lanes4/arosa_ppe.sv"
cp -r rtl "$work/rtl_no_pass"
sed -i 's/^  assign pass          = held .*;$/  assign pass          = 1'"'"'b0;/' "$work/rtl_no_pass/ppe_stream_port.sv"
if diff -q rtl/arosa_ppe.sv "$work/rtl_lanes4/arosa_ppe.sv" >/dev/null; then
  echo "held_beat: the sed changed nothing in rtl/arosa_ppe.sv"
  exit 1
fi
if diff -q rtl/ppe_stream_port.sv "$work/rtl_no_pass/ppe_stream_port.sv" >/dev/null; then
  echo "held_beat: the sed changed nothing in rtl/ppe_stream_port.sv"
  exit 1
fi

design_list() {
  for f in $files; do echo "$1/$f"; done
  printf '%s\n' $rams tb/models/ICGx1_ASAP7_75t_R.sv $bench
}
design_list rtl > "$work/rtl.f"
design_list "$work/rtl_lanes4" > "$work/rtl_lanes4.f"
design_list "$work/rtl_no_pass" > "$work/rtl_no_pass.f"

run() {
  local name=$1 list=$2 start code=0
  shift 2
  start=$(date +%s%N)
  $SIM_RUN $SIM_TIMESCALE "$@" -f "$work/$list.f" $SIM_TOP held_beat_tb +period_ns=0.78125 \
    > "$work/$name.log" 2>&1 || code=$?
  echo "held_beat: $name run took $(( ($(date +%s%N) - start) / 1000000 )) ms (exit $code)"
  return $code
}

passes() {
  local name=$1 code=$2 log=$work/$1.log
  if (( code == 0 )) && [[ "$(tail -n 1 "$log")" == "BENCH PASS" ]] && ! grep -q '^error' "$log"; then
    echo "held_beat: $name passes ($(grep -E '^held_beat: [0-9]+ beats' "$log"); $(grep -E '^FIGURE period_cycles' "$log"))"
    return 0
  fi
  echo "held_beat: $name fails (exit $code), see $log"
  grep -E '^error|BENCH FAIL|ERROR' "$log" | head -n 8 || true
  return 1
}

status=0
for name in rtl rtl_lanes4; do
  code=0
  run "$name" "$name" +case=all || code=$?
  passes "$name" "$code" || status=1
done

# The planted copy must fail on the forwarded beat's wait
code=0
run rtl_no_pass rtl_no_pass +case=issue || code=$?
log=$work/rtl_no_pass.log
if [[ "$(tail -n 1 "$log")" == BENCH\ FAIL* ]] && grep -qE '^error at .*forwarded beat tag 0x0f5 .* still waits' "$log"; then
  echo "held_beat: planted copy fails on the forwarded beat's wait, as it must"
  grep -m 2 -E '^error at ' "$log"
else
  echo "held_beat: planted copy does not fail on the forwarded beat's wait (exit $code), see $log"
  status=1
fi

if (( status )); then
  echo "held_beat: fail"
  exit 1
fi
echo "held_beat: pass"
