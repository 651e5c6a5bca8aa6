#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist
set -euo pipefail

scan_dir=$1
for file in "$scan_dir/scan_netlist.v" "$scan_dir/scan_chains.svh"; do
  if [[ ! -f $file ]]; then
    echo "scan: no $file, run the chain trace first" >&2
    exit 1
  fi
done

# Cell models
# Run-time copies of the kit's RVT models serve the LVT and SLVT cells too, which differ only in
# name. Each flop output gets 20 ps of delay, because with zero-delay cells a flop behind a clock
# gate or tree buffer would otherwise take its neighbour's new value on the same edge.
models=$PLATFORM_DIR/verilog/stdcell
cells=$scan_dir/cells
rm -rf "$cells"
mkdir -p "$cells"
count=0
for model in "$models"/asap7sc7p5t_*.v; do
  name=$(basename "$model" .v)
  sed -e 's/buf (QN, int_fwire_IQN);/buf #0.02 (QN, int_fwire_IQN);/' \
      -e 's/buf (Q, int_fwire_IQ);/buf #0.02 (Q, int_fwire_IQ);/' "$model" > "$cells/${name}_R.v"
  for vt in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$cells/${name}_R.v" > "$cells/${name}_$vt.v"
  done
  count=$((count + 1))
done
if (( count == 0 )) || ! grep -q 'buf #0.02 (QN' "$cells"/*SEQ*_R.v; then
  echo "scan: no sequential cell models in $models" >&2
  exit 1
fi

ls "$cells"/*.v > "$scan_dir/files.f"
printf '%s\n' tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
  "$scan_dir/scan_netlist.v" tests/scan/scan_shift_tb.sv >> "$scan_dir/files.f"

# Shift
status=0
$SIM_RUN $SIM_NETLIST_FLAGS -f "$scan_dir/files.f" +incdir+"$scan_dir" $SIM_TOP scan_shift_tb $SIM_SEED 1 \
  > "$scan_dir/scan_shift.log" 2>&1 || status=$?
grep -E '^chain|SCAN|error' "$scan_dir/scan_shift.log" || true
if (( status != 0 )) || ! grep -q '^SCAN PASS' "$scan_dir/scan_shift.log"; then
  echo "scan_shift: fail (exit $status, log $scan_dir/scan_shift.log)"
  exit 1
fi
echo "scan_shift: pass"
