#!/usr/bin/env bash
# Formal proof that a mutant of the mutant check is equivalent to the RTL, with Yosys and SymbiYosys.
#
# Usage, from anywhere: tests/mutants/prove.sh m25|m29 [WORKDIR]   (default build/mutants/NAME)
#
# gold is a copy of rtl/, gate a copy with the mutant's one-line change (a sed, checked to apply). Both are
# read as signoff reads them (read_slang, assertions left out, SRAM macros as blackboxes) and cut at the same
# instances, which the mutant does not touch: an instance's inputs become outputs of the design, which the
# proof compares, and its outputs become inputs, which gold and gate share and the solver picks freely.
# Since the cut instances are the same in both and see the same inputs, this covers the whole design.
# A clock gate left inside is turned into a clock enable (gates_to_enables.py). Registers start at zero,
# as in signoff's own proofs. The bench env.sv (make_env.py) asserts every output equal in every cycle
# and assumes only NAME_assumptions.sv, the specification's legal inputs. abc pdr then proves it.
# As a check of the set-up, the same proof without the assumptions must find a counterexample where
# the assumptions exclude one (m25), and the proof of a control change that the bench catches must fail.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
name=${1:?usage: tests/mutants/prove.sh m25|m29 [WORKDIR]}
work=${2:-$root/build/mutants/$name}
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$root"

case $name in
  m25)  # rtl/ppe_reset_sync.sv:25: '!synced_n' stuck at 1, in the logic of u_cfg_chain.rst
    file=ppe_reset_sync.sv; line=25
    from='assign rst      = !synced_n \&\& !delayed_n;'; to="assign rst      = 1'b1 \\&\\& !delayed_n;"
    # The mutant sits in u_cfg_reset_sync; u_reset_sync, the clk instance of the same module, is cut.
    keep='u_cfg_reset_sync u_cfg_chain'
    cut='ppe_reset_sync$arosa_ppe.u_reset_sync ppe_stream_port* ppe_cfg_cdc* ppe_regfile* ppe_fft_core* ppe_back_end*'
    # control: the reset of the chain's state machine lost altogether (caught by the bench)
    control_file=ppe_reset_sync.sv; control_line=25
    control_from='assign rst      = !synced_n \&\& !delayed_n;'; control_to="assign rst      = 1'b0;"
    expect_without_assumptions=fail ;;
  m29)  # rtl/ppe_stream_port.sv:165: bit 2 of a constant inverted in 'beat_count == 11'd2047'
    file=ppe_stream_port.sv; line=165
    from="(beat_count == 11'd2047)"; to="(beat_count == 11'd2043)"
    keep='u_reset_sync u_stream_port u_regfile u_fft_core (load control, sequencer, apodizer and its gate)'
    cut='ppe_back_end* ppe_cfg_* ppe_reset_sync$arosa_ppe.u_cfg_reset_sync ppe_tables* ppe_crossbar* ppe_butterfly* ppe_sram_256x64* ppe_clock_gate$arosa_ppe.u_fft_core.u_lane_gate ppe_fft_multiplier* ppe_fft_booth*'
    # control: load_complete two beats early, at the 2046th beat (the bench and this proof must both see it)
    control_file=ppe_stream_port.sv; control_line=165
    control_from="(beat_count == 11'd2047)"; control_to="(beat_count == 11'd2045)"
    expect_without_assumptions=pass ;;
  *) echo "prove.sh: unknown mutant $name"; exit 2 ;;
esac

files=$(python3 -c 'import json; print(" ".join(f.split("/")[-1] for f in json.load(open("design.json"))["files"]))')

copy() {  # copy DIR FILE LINE FROM TO
  rm -rf "$1"; cp -r rtl "$1"
  if [[ -n "$2" ]]; then
    sed -i "$3s/$4/$5/" "$1/$2"
    if cmp -s "rtl/$2" "$1/$2"; then echo "prove.sh: the change did not apply to $2:$3"; exit 2; fi
  fi
}

side() {  # side NAME RTLDIR: the cut, flattened design as module NAME in NAME.il
  local side=$1 rtl=$2
  cat > "$work/$side.ys" <<YS
read_verilog -sv -lib $work/boxes.v
read_slang --top arosa_ppe --keep-hierarchy -j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions $root/tb/models/ICGx1_ASAP7_75t_R.sv $(for f in $files; do printf "%s " "$rtl/$f"; done)
hierarchy -top arosa_ppe
setattr -mod -set keep_hierarchy 1 $cut
flatten
expose -evert $(for c in $cut; do printf "arosa_ppe/t:%s " "$c"; done)
hierarchy -top arosa_ppe
proc
memory
opt_clean
setundef -zero -init
rename arosa_ppe $side
write_json $work/$side.raw.json
YS
  yosys -q -l "$work/$side.ys.log" -s "$work/$side.ys" > /dev/null
  python3 "$here/gates_to_enables.py" "$work/$side.raw.json" "$work/$side.json" "$side" > "$work/$side.gates.log"
  yosys -q -p "read_json $work/$side.json; hierarchy -top $side; select $side; write_rtlil -selected $work/$side.il" > /dev/null
}

prove() {  # prove TASK GATEDIR ASSUMPTIONS: prints PASS or FAIL
  local task=$1
  side gate "$2"
  python3 "$here/make_env.py" "$work/gold.json" "$3" "$work/env.sv"
  cat > "$work/$task.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_rtlil gold.il
read_rtlil gate.il
read -formal env.sv
prep -top env

[files]
$work/gold.il
$work/gate.il
$work/env.sv
SBY
  (cd "$work" && timeout "${PROVE_SECONDS:-3600}" sby -f "$task.sby" > "$task.log" 2>&1) || true
  if grep -q 'DONE (PASS' "$work/$task.log"; then echo PASS
  elif grep -q 'DONE (FAIL' "$work/$task.log"; then echo FAIL
  else echo UNDECIDED; fi
}

cat > "$work/boxes.v" <<'V'
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in);
endmodule
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in);
endmodule
V
printf '  // no assumption\n' > "$work/none.sv"
assumptions="$here/${name}_assumptions.sv"
[[ -f "$assumptions" ]] || assumptions="$work/none.sv"

copy "$work/gold_rtl" "" 0 "" ""
side gold "$work/gold_rtl"
copy "$work/gate_rtl" "$file" "$line" "$from" "$to"
echo "prove.sh $name: $(diff "$root/rtl/$file" "$work/gate_rtl/$file" | grep '^>' | sed 's/^> *//') at rtl/$file:$line"
echo "prove.sh $name: kept $keep; $(cat "$work/gold.gates.log")"

result=$(prove proof "$work/gate_rtl" "$assumptions")
echo "prove.sh $name: mutant against RTL under $(basename "$assumptions"): $result (log $work/proof.log)"
status=0
[[ $result == PASS ]] || status=1

if [[ $assumptions != "$work/none.sv" ]]; then
  bare=$(prove bare "$work/gate_rtl" "$work/none.sv")
  echo "prove.sh $name: the same without assumptions: $bare (log $work/bare.log)"
  [[ $bare == FAIL && $expect_without_assumptions == fail ]] || status=1
fi

copy "$work/control_rtl" "$control_file" "$control_line" "$control_from" "$control_to"
control=$(prove control "$work/control_rtl" "$assumptions")
echo "prove.sh $name: control change $(diff "$root/rtl/$control_file" "$work/control_rtl/$control_file" | grep '^>' | sed 's/^> *//'): $control, as it must be FAIL (log $work/control.log)"
[[ $control == FAIL ]] || status=1

if (( status )); then echo "prove.sh $name: fail"; exit 1; fi
echo "prove.sh $name: pass"
