#!/usr/bin/env bash
# Scan shift simulation of the rehearsal: the chains traced in the changed layout, then shifted.
# The change frees one flop and bypasses it in its chain, so the trace must find exactly that:
# one scan flop of the layout on no chain, and one chain one flop shorter than the base's chain
# report. Any other finding of the trace, or a shift that fails, fails this check.
# Usage: tests/eco/rehearsal_scan.sh REHEARSAL_ODB BASE_REPORTS_DIR FREED_FLOP SCAN_DIR, run from
# make, which sets the flow's variables, PNR_RUN and the simulator's
set -uo pipefail
layout=$1
base_reports=$2
freed=$3
scan_dir=$4
mkdir -p "$scan_dir"
log=$scan_dir/scan_trace.log

STAGE_INPUT=$layout SCAN_DIR=$scan_dir REPORTS_DIR=$base_reports ${PNR_RUN:?} scripts/scan_shift_sim.tcl \
  > "$log" 2>&1
trace_status=$?
grep -E '^(FAIL|chains|scan_trace)' "$log"

status=0
failures=$(grep -c '^FAIL' "$log")
if (( trace_status == 0 || failures != 2 )); then
  echo "rehearsal scan: the trace must fail on exactly the freed flop and its chain, found $failures failures (exit $trace_status)"
  status=1
fi
if ! line=$(grep -E '^FAIL: [0-9]+ flops on chains, [0-9]+ scan flops in the layout$' "$log"); then
  echo "rehearsal scan: no count of flops off the chains"
  status=1
else
  read -r chained flops <<< "$(sed -E 's/^FAIL: ([0-9]+) flops on chains, ([0-9]+) .*/\1 \2/' <<< "$line")"
  if (( flops != chained + 1 )); then
    echo "rehearsal scan: $((flops - chained)) flops off the chains, the change frees one"
    status=1
  fi
fi
if ! line=$(grep -E '^FAIL: chain [0-9]+: report gives [0-9]+ flops, the layout [0-9]+$' "$log"); then
  echo "rehearsal scan: no chain shorter than the base's"
  status=1
else
  read -r chain before after <<< "$(sed -E 's/^FAIL: chain ([0-9]+): report gives ([0-9]+) flops, the layout ([0-9]+)$/\1 \2 \3/' <<< "$line")"
  if (( after != before - 1 )); then
    echo "rehearsal scan: chain $chain has $after flops against the base's $before, the change takes one out"
    status=1
  else
    echo "rehearsal scan: chain $chain is one flop shorter ($before to $after)"
  fi
fi

# The freed flop: its scan input, scan enable and data tied, its output on no net
if ! awk -v name="$freed" '
    $1 ~ /^SDF[HL]x/ && ($2 == name || $2 == "\\" name) { found = 1 }
    found { text = text $0 }
    found && /;/ { exit }
    END {
      if (!found) { print "rehearsal scan: no flop " name " in the traced netlist"; exit 1 }
      if (text !~ /\.QN\(\)/ && text ~ /\.QN\(/) { print "rehearsal scan: " name "/QN is on a net"; exit 1 }
      for (i = 1; i <= 3; i++) {
        pin = i == 1 ? "D" : i == 2 ? "SE" : "SI"
        if (text !~ ("\\." pin "\\(spare_[a-z]+_[0-9]+_low\\)")) { print "rehearsal scan: " name "/" pin " is not tied low"; exit 1 }
      }
      print "rehearsal scan: " name " is off the chains with QN on no net"
    }' "$scan_dir/scan_netlist.v"; then
  status=1
fi
(( status == 0 )) || { echo "rehearsal scan: FAIL"; exit 1; }

scripts/scan_shift_sim.sh "$scan_dir"
