#!/usr/bin/env bash
# DR-2 check of the unit clock gates in reset, on the RTL and on a gate without the reset term
# Usage: tests/clock_gates/reset_open.sh [WORK_DIR]
set -euo pipefail
: "${SIM_VERILATE:?set SIM_VERILATE to the simulator command that takes Verilator options}"
cd "$(dirname "$0")/../.."
work=$(mkdir -p "${1:-build/clock_gates}" && cd "${1:-build/clock_gates}" && pwd)
root=$(pwd)
files=$(python3 -c 'import json; print(" ".join(f.split("/")[-1] for f in json.load(open("design.json"))["files"]))')

# Gate without the reset term
rm -rf "$work/rtl_no_reset_term"
cp -r rtl "$work/rtl_no_reset_term"
sed -i 's/\.ENA  (enable | rst),/.ENA  (enable),/' "$work/rtl_no_reset_term/ppe_clock_gate.sv"
if diff -q rtl/ppe_clock_gate.sv "$work/rtl_no_reset_term/ppe_clock_gate.sv" >/dev/null; then
  echo "reset_open: the sed found no '.ENA  (enable | rst),' in rtl/ppe_clock_gate.sv"
  exit 1
fi

# White-box testbench builds
# The check is bound only with AROSA_PPE_WHITEBOX, because the sign-off's testbench runs may not
# reach inside the design.
build() {
  local build_dir="$work/$1" rtl=$2
  $SIM_VERILATE --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DAROSA_PPE_WHITEBOX --Mdir "$build_dir" --cc --main --exe --prefix Vbench \
    --top-module arosa_ppe_tb -o bench --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
    -I"$root/tb" -I"$rtl" \
    tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv \
    $(for f in $files; do echo "$rtl/$f"; done) tb/arosa_ppe_tb.sv > "$build_dir.log" 2>&1
  make -s -C "$build_dir" -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= >> "$build_dir.log" 2>&1
}

build rtl "$root/rtl" &
build no_reset_term "$work/rtl_no_reset_term" &
status=0
wait %1 || status=1
wait %2 || status=1
if (( status )); then
  echo "reset_open: a build failed, see $work/rtl.log and $work/no_reset_term.log"
  exit 1
fi

# RTL, resets seeds 1 to 3
for seed in 1 2 3; do
  log="$work/rtl.resets.seed$seed.log"
  "$work/rtl/bench" +verilator+seed+1 +test=resets +seed=$seed +cfg_ns=1.1 +period_ns=0.78125 > "$log" 2>&1 || true
  if [[ "$(tail -n 20 "$log" | grep -c '^BENCH PASS')" != 1 ]] || grep -q 'DR-2' "$log"; then
    echo "reset_open: the RTL fails +test=resets +seed=$seed with the check on, see $log"
    grep -E 'DR-2|BENCH FAIL' "$log" | head -n 5
    status=1
  fi
done

# Gate without the reset term must fail
log="$work/no_reset_term.resets.seed1.log"
"$work/no_reset_term/bench" +verilator+seed+1 +test=resets +seed=1 +cfg_ns=1.1 +period_ns=0.78125 > "$log" 2>&1 || true
if grep -q 'DR-2: .*the clock gate stayed closed' "$log"; then
  echo "reset_open: the copy without the reset term fails as it must:"
  grep -m 1 'DR-2' "$log"
else
  echo "reset_open: the copy without the reset term did not fail the DR-2 check, see $log"
  status=1
fi

if (( status )); then
  echo "reset_open: fail"
  exit 1
fi
echo "reset_open: pass"
