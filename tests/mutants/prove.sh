#!/usr/bin/env bash
# Equivalence of a surviving mutant with the RTL under the specification's legal inputs
# Usage: tests/mutants/prove.sh m25|m29 [WORK_DIR]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
name=${1:?usage: tests/mutants/prove.sh m25|m29 [WORKDIR]}
work=${2:-$root/build/mutants/$name}
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$root"

case $name in
  m25)  # signoff-3 survivor 25, '!synced_n' stuck at 1
    file=ppe_reset_sync.sv; line=25
    from='assign rst      = !synced_n \&\& !delayed_n;'; to="assign rst      = 1'b1 \\&\\& !delayed_n;"
    # The change applies to both instances of the module, but the mutant check drew it in the logic of
    # u_cfg_chain.rst. Cutting u_reset_sync leaves it in u_cfg_reset_sync alone.
    cut='ppe_reset_sync$arosa_ppe.u_reset_sync ppe_stream_port* ppe_cfg_cdc* ppe_regfile* ppe_fft_core* ppe_back_end*'
    kept='u_cfg_reset_sync and u_cfg_chain, on cfg_clk'
    # Control: chain without reset
    control_from="$from"; control_to="assign rst      = 1'b0;" ;;
  m29)  # signoff-3 survivor 29, load_complete four beats early
    file=ppe_stream_port.sv; line=165
    from="(beat_count == 11'd2047)"; to="(beat_count == 11'd2043)"
    cut='ppe_back_end* ppe_cfg_* ppe_reset_sync$arosa_ppe.u_cfg_reset_sync ppe_tables* ppe_crossbar* ppe_butterfly* ppe_sram_256x64* ppe_clock_gate$arosa_ppe.u_fft_core.u_lane_gate ppe_fft_multiplier* ppe_fft_booth*'
    kept='u_reset_sync, u_stream_port, u_regfile and u_fft_core without its banks, tables, crossbars, lanes and multipliers, on clk'
    # Control: load_complete with no beat taken
    control_from="load_accept \&\& !ld_first \&\& (beat_count == 11'd2047)"; control_to='!load_accept' ;;
  *) echo "prove.sh: unknown mutant $name"; exit 2 ;;
esac

files=$(python3 -c 'import json; print(" ".join(f.split("/")[-1] for f in json.load(open("design.json"))["files"]))')

# copy DIR [FROM TO]
copy() {
  rm -rf "$1"; cp -r rtl "$1"
  if (( $# == 3 )); then
    sed -i "${line}s/$2/$3/" "$1/$file"
    if cmp -s "rtl/$file" "$1/$file"; then echo "prove.sh: the change did not apply to rtl/$file:$line"; exit 2; fi
  fi
}

# side NAME RTL_DIR TAG EXPOSE
# A cut instance's inputs become outputs that the proof compares, and its outputs become free inputs
# shared by gold and gate. Registers start at zero, which the assumption files take as a reset in progress.
side() {
  local side=$1 rtl=$2 tag=$3 expose=$4 base="$work/${1}_$3"
  cat > "$base.ys" <<YS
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
$expose
setundef -zero -init
rename arosa_ppe $side
write_json $base.raw.json
YS
  yosys -q -l "$base.ys.log" -s "$base.ys" > /dev/null
  python3 "$here/gates_to_enables.py" "$base.raw.json" "$base.json" "$side" > "$base.gates.log"
  yosys -q -p "read_json $base.json; hierarchy -top $side; select $side; write_rtlil -selected $base.il" > /dev/null
}

# prove TASK ENGINE DEPTH GOLD.il [GATE.il]
prove() {
  local task=$1 engine=$2 depth=$3; shift 3
  {
    printf '[options]\nmode prove\ndepth %s\n\n[engines]\n%s\n\n[script]\n' "$depth" "$engine"
    for il in "$@"; do printf 'read_rtlil %s\n' "$(basename "$il")"; done
    printf 'read -formal env_%s.sv\nprep -top env\n\n[files]\n' "$task"
    for il in "$@"; do printf '%s\n' "$il"; done
    printf '%s\n' "$work/env_$task.sv"
  } > "$work/$task.sby"
  (cd "$work" && timeout "${PROVE_SECONDS:-3600}" sby -f "$task.sby" > "$task.log" 2>&1) || true
  if grep -q 'DONE (PASS' "$work/$task.log"; then echo PASS
  elif grep -q 'DONE (FAIL' "$work/$task.log"; then echo FAIL
  else echo UNDECIDED; fi
}

# report WHAT RESULT WANTED TASK
report() {
  echo "prove.sh $name: $1: $2 (must be $3; log $work/$4.log)"
  [[ $2 == "$3" ]] || status=1
}

# SRAM macros as black boxes
cat > "$work/boxes.v" <<'V'
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in);
endmodule
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in);
endmodule
V
printf '  // no assumption\n' > "$work/none.sv"
status=0

# Gold, gate and control
copy "$work/gold_rtl"
copy "$work/gate_rtl" "$from" "$to"
copy "$work/control_rtl" "$control_from" "$control_to"
echo "prove.sh $name: gate has '$(sed -n "${line}p" "$work/gate_rtl/$file" | sed 's/^ *//')' at rtl/$file:$line"
echo "prove.sh $name: control has '$(sed -n "${line}p" "$work/control_rtl/$file" | sed 's/^ *//')' there"
echo "prove.sh $name: kept $kept; the rest is cut"

case $name in
  m25)
    side gold "$work/gold_rtl" p ""
    side gate "$work/gate_rtl" p ""
    side gate "$work/control_rtl" pc ""
    python3 "$here/make_env.py" "$work/gold_p.json" "$here/m25_assumptions.sv" "$work/env_proof.sv"
    report "mutant against the RTL, under m25_assumptions.sv" "$(prove proof 'abc pdr' 20 "$work/gold_p.il" "$work/gate_p.il")" PASS proof
    python3 "$here/make_env.py" "$work/gold_p.json" "$work/none.sv" "$work/env_bare.sv"
    report "the same without the assumption" "$(prove bare 'abc pdr' 20 "$work/gold_p.il" "$work/gate_p.il")" FAIL bare
    cp "$work/env_proof.sv" "$work/env_control.sv"
    report "control against the RTL" "$(prove control 'abc pdr' 20 "$work/gold_p.il" "$work/gate_pc.il")" FAIL control ;;
  m29)
    # Two k-induction steps: lemma A on the RTL alone, then the mutant against the RTL with lemma A assumed
    lemma_wires='w:rst w:u_stream_port.loading w:u_stream_port.beat_count w:u_regfile.bin_valid w:u_regfile.bin_index w:u_fft_core.beat_count w:u_fft_core.ld_ready w:u_fft_core.loaded w:u_fft_core.bin_valid w:u_fft_core.u_sequencer.fft_run w:u_fft_core.u_sequencer.fft_done w:u_fft_core.u_sequencer.spectral_run w:u_fft_core.u_sequencer.spectral_busy w:u_fft_core.u_sequencer.tap_spectral w:u_fft_core.u_sequencer.bin_valid w:u_fft_core.u_sequencer.spectral_done w:u_fft_core.u_sequencer.tap_fft w:u_fft_core.u_apodizer.write_last'
    side gold "$work/gold_rtl" a "expose $lemma_wires"
    cat "$here/m29_assumptions.sv" "$here/m29_lemmas_a.sv" > "$work/lemmas_a.sv"
    python3 "$here/make_env.py" "$work/gold_a.json" "$work/lemmas_a.sv" "$work/env_proof_a.sv" --gold-only
    report "proof A, lemma A on the RTL alone" "$(prove proof_a 'smtbmc yices' 12 "$work/gold_a.il")" PASS proof_a
    proof_b_wires='expose w:u_stream_port.loading w:u_stream_port.beat_count w:u_regfile.bin_valid w:u_regfile.bin_index
expose -dff'
    side gold "$work/gold_rtl" b "$proof_b_wires"
    side gate "$work/gate_rtl" b "$proof_b_wires"
    side gate "$work/control_rtl" bc "$proof_b_wires"
    cat "$here/m29_assumptions.sv" "$here/m29_lemmas_b.sv" > "$work/lemmas_b.sv"
    python3 "$here/make_env.py" "$work/gold_b.json" "$work/lemmas_b.sv" "$work/env_proof_b.sv" --unequal u_regfile.processing
    report "proof B, mutant against the RTL under m29_assumptions.sv and lemma A" "$(prove proof_b 'smtbmc yices' 4 "$work/gold_b.il" "$work/gate_b.il")" PASS proof_b
    cp "$work/env_proof_b.sv" "$work/env_control.sv"
    report "control against the RTL" "$(prove control 'smtbmc yices' 4 "$work/gold_b.il" "$work/gate_bc.il")" FAIL control ;;
esac

if (( status )); then echo "prove.sh $name: fail"; exit 1; fi
echo "prove.sh $name: pass"
