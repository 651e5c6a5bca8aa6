#!/usr/bin/env bash
# Register port accesses through an rst_n pulse, or two rst_n pulses in a row, in each cycle of the
# crossing (specification, Resets; design review DR-10): reads keep their word, writes whose
# acknowledge rises after E3 hold, and a part 3 write requested before E3 stores the parts written
# before it, however many pulses follow; parts written before a number of pulses are cleared for a
# part 3 write requested after them. The bench runs on the RTL at a cfg_clk of 1.1 ns and of 10 ns
# (the specification's 100 MHz) with the white-box watch of the register in clk, and on the routed
# netlist at both periods (at 10 ns the part 3 sweep with two pulses alone; on the netlist that
# sweep takes gaps of 1, 8 and 32 clk cycles, on the RTL 14 gaps of 1 to 48). Planted copies must fail:
# one whose reset opens the load of the read word, one that never replays a write in reset, one
# whose part 3 write takes the parts by the clk side's epoch alone, one that clears the parts at the
# second reset, one that clears them after 15 resets while the part 3 write of their epoch waits,
# one that never clears them, one whose epoch counts in binary (the RTL assertion epoch_gray), and
# mutant 4 of the sign-off's draw (bit 1 of the staging epoch stuck at 0), which the locked bench
# does not catch.
# Usage: tests/crossing/read_reset.sh NETLIST [WORK_DIR]
set -euo pipefail
: "${SIM_RUN:?set SIM_RUN to the simulator command}" "${SIM_TOP:?}" "${SIM_TIMESCALE:?}" "${SIM_NETLIST_FLAGS?}"
: "${PLATFORM_DIR:?set PLATFORM_DIR to the ASAP7 platform}"
cd "$(dirname "$0")/../.."
netlist=${1:?usage: tests/crossing/read_reset.sh NETLIST [WORK_DIR]}
if [[ ! -f $netlist ]]; then
  echo "read_reset: no netlist $netlist" >&2
  exit 1
fi
work=$(mkdir -p "${2:-build/checks/read_reset}" && cd "${2:-build/checks/read_reset}" && pwd)
files=$(python3 -c 'import json; print(" ".join(f.split("/")[-1] for f in json.load(open("design.json"))["files"]))')
rams="tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv"
bench=tests/crossing/read_reset_tb.sv

# Planted copy
# The same plant as the held read word check: reset opens the load of the crossing's read word and
# of the register file's, which then takes the table read register.
rm -rf "$work/rtl_reset_load"
cp -r rtl "$work/rtl_reset_load"
sed -i 's/^    if (access_done) begin$/    if (access_done || rst) begin/' "$work/rtl_reset_load/ppe_cfg_cdc.sv"
sed -i 's/^    end else if (tbl_req && tbl_ack) begin$/    end else if ((tbl_req \&\& tbl_ack) || rst) begin/' \
  "$work/rtl_reset_load/ppe_regfile.sv"
for file in ppe_cfg_cdc.sv ppe_regfile.sv; do
  if diff -q "rtl/$file" "$work/rtl_reset_load/$file" >/dev/null; then
    echo "read_reset: the sed changed nothing in rtl/$file"
    exit 1
  fi
done

# Planted copy: no write is replayed in reset
rm -rf "$work/rtl_no_replay"
cp -r rtl "$work/rtl_no_replay"
sed -i 's/^  assign access_replay = replay || replay_start;$/  assign access_replay = 1'"'"'b0;/' "$work/rtl_no_replay/ppe_cfg_cdc.sv"
if diff -q rtl/ppe_cfg_cdc.sv "$work/rtl_no_replay/ppe_cfg_cdc.sv" >/dev/null; then
  echo "read_reset: the sed changed nothing in rtl/ppe_cfg_cdc.sv"
  exit 1
fi

# Planted copy: a part 3 write takes the staging parts only in the clk side's current epoch, as if
# the reset had cleared them whatever the access's own epoch
rm -rf "$work/rtl_clk_epoch"
cp -r rtl "$work/rtl_clk_epoch"
sed -i 's/^                           (access_epoch != staging_epoch);$/                           (staging_age != 4'"'"'d0);/' "$work/rtl_clk_epoch/ppe_regfile.sv"
if diff -q rtl/ppe_regfile.sv "$work/rtl_clk_epoch/ppe_regfile.sv" >/dev/null; then
  echo "read_reset: the sed changed nothing in rtl/ppe_regfile.sv"
  exit 1
fi

# plant NAME FILE SED: a copy of the RTL with one sed applied to FILE, which must change it
plant() {
  local name=$1 file=$2 expression=$3
  rm -rf "$work/rtl_$name"
  cp -r rtl "$work/rtl_$name"
  sed -i "$expression" "$work/rtl_$name/$file"
  if diff -q "rtl/$file" "$work/rtl_$name/$file" >/dev/null; then
    echo "read_reset: the sed of copy $name changed nothing in rtl/$file"
    exit 1
  fi
}

# Planted copies: staging parts cleared at the second reset, cleared after 15 resets whatever
# access waits, never cleared; and an epoch that counts in binary
plant stale2 ppe_regfile.sv "s/^  localparam logic \[3:0\] STAGING_STALE_AGE = 4'd15;\$/  localparam logic [3:0] STAGING_STALE_AGE = 4'd2;/"
plant no_guard ppe_regfile.sv "s/^                           !(access_requested \&\& (access_epoch == staging_epoch));\$/                           1'b1;/"
plant no_stale ppe_regfile.sv "s/^  assign staging_stale   = (staging_age == STAGING_STALE_AGE) \&\&\$/  assign staging_stale   = 1'b0 \&\&/"
plant binary ppe_cfg_cdc.sv "s/^      epoch_next = (epoch_binary + 4'd1) ^ ((epoch_binary + 4'd1) >> 1);\$/      epoch_next = epoch + 4'd1;/"
# Planted copy of mutant 4 of the sign-off's draw on this RTL, which the locked bench lets survive:
# bit 1 of the staging epoch stuck at 0 below a part write (after a clear, and while held)
plant mutant4 ppe_regfile.sv "/^    end else if (staging_foreign || staging_stale) begin\$/{n;n;s/^      staging_epoch <= epoch_next;\$/      staging_epoch <= epoch_next \& 4'b1101;/};s/^    end else if (epoch_step \&\& (staging_age != STAGING_STALE_AGE)) begin\$/    end else if (1'b1) begin staging_epoch[1] <= 1'b0; if (epoch_step \&\& (staging_age != STAGING_STALE_AGE))/"

# Cell models
# Run-time copies of the kit's RVT models serve the LVT and SLVT cells, with 20 ps on each flop
# output as in the scan shift simulation. The kit's clock gates are left out, and every gate size
# in the netlist gets a renamed copy of the project's ICGx1 model instead.
cells=$work/cells
rm -rf "$cells"
mkdir -p "$cells"
count=0
for model in "$PLATFORM_DIR"/verilog/stdcell/asap7sc7p5t_*.v; do
  name=$(basename "$model" .v)
  sed -e 's/buf (QN, int_fwire_IQN);/buf #0.02 (QN, int_fwire_IQN);/' \
      -e 's/buf (Q, int_fwire_IQ);/buf #0.02 (Q, int_fwire_IQ);/' "$model" |
    awk '/^module ICG/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' > "$cells/${name}_R.v"
  for vt in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$cells/${name}_R.v" > "$cells/${name}_$vt.v"
  done
  count=$((count + 1))
done
if (( count == 0 )) || ! grep -q 'buf #0.02 (QN' "$cells"/*SEQ*_R.v; then
  echo "read_reset: no sequential cell models in $PLATFORM_DIR/verilog/stdcell" >&2
  exit 1
fi

gates=$(grep -oE '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u || true)
if [[ -z $gates ]]; then
  echo "read_reset: no clock gate cells in $netlist" >&2
  exit 1
fi
for gate in $gates; do
  sed "s/\bICGx1_ASAP7_75t_R\b/$gate/" tb/models/ICGx1_ASAP7_75t_R.sv > "$cells/$gate.sv"
done
echo "read_reset: clock gate models for $(echo $gates | wc -w) cell types: $(echo $gates)"

# File lists
design_list() {
  for f in $files; do echo "$1/$f"; done
  printf '%s\n' $rams tb/models/ICGx1_ASAP7_75t_R.sv $bench
}
design_list rtl > "$work/rtl.f"
design_list "$work/rtl_reset_load" > "$work/reset_load.f"
design_list "$work/rtl_no_replay" > "$work/no_replay.f"
design_list "$work/rtl_clk_epoch" > "$work/clk_epoch.f"
for name in stale2 no_guard no_stale binary mutant4; do
  design_list "$work/rtl_$name" > "$work/$name.f"
done
{
  ls "$cells"/*.v "$cells"/*.sv
  printf '%s\n' $rams "$netlist" $bench
} > "$work/netlist.f"

# run NAME LIST CFG_NS [OPTIONS]: the bench on LIST.f, logged as NAME.log
run() {
  local name=$1 list=$2 cfg=$3 start code=0
  shift 3
  start=$(date +%s%N)
  $SIM_RUN $SIM_TIMESCALE "$@" -f "$work/$list.f" $SIM_TOP read_reset_tb +period_ns=0.78125 +cfg_ns=$cfg \
    > "$work/$name.log" 2>&1 || code=$?
  echo "read_reset: $name run took $(( ($(date +%s%N) - start) / 1000000 )) ms (exit $code)"
  return $code
}

passes() {
  local name=$1 code=$2 log=$work/$1.log
  if (( code == 0 )) && [[ "$(tail -n 1 "$log")" == "BENCH PASS" ]] && ! grep -qi '^error' "$log"; then
    echo "read_reset: $name passes ($(grep -c ' offset ' "$log") read offsets)"
    grep -E '^(write|staging|part 3|wrap)' "$log" || true
    return 0
  fi
  echo "read_reset: $name fails (exit $code), see $log"
  grep -E '^error|BENCH FAIL|ERROR' "$log" | head -n 8 || true
  return 1
}

status=0

# RTL at both cfg_clk periods, and routed netlist
code=0
run rtl rtl 1.1 -DREAD_RESET_WHITE_BOX || code=$?
passes rtl "$code" || status=1

code=0
run rtl_cfg10 rtl 10 -DREAD_RESET_WHITE_BOX || code=$?
passes rtl_cfg10 "$code" || status=1

code=0
run netlist netlist 1.1 $SIM_NETLIST_FLAGS +few_gaps || code=$?
passes netlist "$code" || status=1

code=0
run netlist_cfg10 netlist 10 $SIM_NETLIST_FLAGS +sweeps=part3x2 +few_gaps || code=$?
passes netlist_cfg10 "$code" || status=1

# Planted copies must fail: on the register's value after its acknowledge, and on the stored word
code=0
run no_replay no_replay 10 -DREAD_RESET_WHITE_BOX +sweeps=writes || code=$?
log=$work/no_replay.log
if [[ "$(tail -n 1 "$log")" == BENCH\ FAIL* ]] && grep -qE '^error at .*(holds 0x[0-9a-f]+ in clk at|write offset -?[0-9]+: reads)' "$log"; then
  echo "read_reset: copy without the replay fails on a write whose acknowledge rose after E3, as it must"
  grep -m 2 -E '^error at ' "$log"
else
  echo "read_reset: copy without the replay does not fail on a write (exit $code), see $log"
  status=1
fi

code=0
run clk_epoch clk_epoch 10 +sweeps=part3 || code=$?
log=$work/clk_epoch.log
if [[ "$(tail -n 1 "$log")" == BENCH\ FAIL* ]] && grep -qE '^error at .*part 3 offset -?[0-9]+, requested [0-9.]+ ns before E3' "$log"; then
  echo "read_reset: copy that takes the parts by the clk side's epoch fails on a part 3 write requested before E3, as it must"
  grep -m 2 -E '^error at ' "$log"
else
  echo "read_reset: copy that takes the parts by the clk side's epoch does not fail on part 3 (exit $code), see $log"
  status=1
fi

# expect_part3_loss NAME SWEEPS WHAT: a planted copy must lose parts of a part 3 word requested before E3
expect_part3_loss() {
  local name=$1 sweeps=$2 what=$3 code=0 log=$work/$1.log
  run "$name" "$name" 10 +sweeps="$sweeps" || code=$?
  if [[ "$(tail -n 1 "$log")" == BENCH\ FAIL* ]] && grep -qE "^error at .*$4" "$log"; then
    echo "read_reset: copy that $what fails, as it must"
    grep -m 2 -E '^error at ' "$log"
  else
    echo "read_reset: copy that $what does not fail as it must (exit $code), see $log"
    status=1
  fi
}

expect_part3_loss stale2 part3x2 "clears the staging parts at the second reset" \
  'part 3 offset -?[0-9]+, requested [0-9.]+ ns before E3 \(2 pulses'
expect_part3_loss no_guard train "clears the staging parts after 15 resets while their part 3 write waits" \
  'part 3 offset -?[0-9]+, requested [0-9.]+ ns before E3 \(20 pulses'
expect_part3_loss no_stale wrap "never clears stale staging parts" \
  'wrap: parts written before (16|32|48) pulses'
expect_part3_loss mutant4 part3x2 "keeps bit 1 of the staging epoch at 0 (mutant 4)" \
  'part 3 offset -?[0-9]+, requested [0-9.]+ ns before E3 \(2 pulses'

code=0
run binary binary 10 +sweeps=wrap || code=$?
log=$work/binary.log
count=$(grep -c 'epoch_gray' "$log" || true)
if (( code != 0 && count > 0 )); then
  echo "read_reset: copy whose epoch counts in binary trips epoch_gray $count times (exit $code), as it must"
else
  echo "read_reset: copy whose epoch counts in binary does not trip epoch_gray (exit $code), see $log"
  status=1
fi

code=0
run reset_load reset_load 1.1 +sweeps=reads || code=$?
log=$work/reset_load.log
if [[ "$(tail -n 1 "$log")" == BENCH\ FAIL* ]] && grep -qE '^error at .* offset -?[0-9]+: read 0x[0-9a-fx]+, written' "$log"; then
  echo "read_reset: planted copy fails on the read word, as it must"
  grep -E '^error at .* offset -?[0-9]+: read ' "$log"
else
  echo "read_reset: planted copy does not fail on the read word (exit $code), see $log"
  status=1
fi

if (( status )); then
  echo "read_reset: fail"
  exit 1
fi
echo "read_reset: pass"
