#!/usr/bin/env bash
# The scan chain trace must pass on the routed netlist and fail on each copy with one chain fault.
# Usage: tests/scan/bad_chains.sh NETLIST WORK_DIR, run from make, which sets the LEF and chain
# variables and PNR_RUN, the layout tool's command
set -uo pipefail
netlist=$1
work=$2
mkdir -p "$work"

trace() {
  local name=$1 input=$2
  STAGE_INPUT=$input STAGE_OUTPUT=$work/$name.scan_chains \
    ${PNR_RUN:?} flow/handoff_scan_chains.tcl > "$work/$name.log" 2>&1
}

# Unchanged netlist
rm -f "$work"/*.scan_chains
if ! trace unchanged "$netlist" || [[ ! -s $work/unchanged.scan_chains ]]; then
  echo "unchanged: the trace failed on the routed netlist (log $work/unchanged.log)"
  grep -m 5 'FAIL\|Error' "$work/unchanged.log"
  exit 1
fi
echo "unchanged: passed as it must"
grep '^chains:' "$work/unchanged.log"

# Netlist editing
# A flop is picked from the chain file by chain and position, and spelled as the netlist spells
# it, with the Verilog escape where its name needs one. Names reach awk through the environment,
# because awk -v would take their backslashes as escapes.
flop() {
  awk -v chain="$1" -v index_wanted="$2" '
    /^chain / { current = $2; position = 0; next }
    /^#/ { next }
    current == chain && position++ == index_wanted { print; exit }' "$work/unchanged.scan_chains"
}
token() {
  if [[ $1 =~ ^[A-Za-z_][A-Za-z0-9_]*$ ]]; then
    printf '%s\n' "$1"
  else
    printf '\\%s\n' "$1"
  fi
}

# Net on a pin of an instance
pin_net() {
  instance=$1 pin=$2 awk '
    BEGIN { instance = ENVIRON["instance"]; pin = ENVIRON["pin"] }
    $2 == instance && NF >= 2 { inside = 1 }
    inside && (start = index($0, "." pin "(")) {
      rest = substr($0, start + length(pin) + 2)
      print substr(rest, 1, index(rest, ")") - 1)
      exit
    }
    inside && /\);[ \t]*$/ { exit }' "$netlist"
}

# Instance whose pin connects to a net. A port whose net the netlist names otherwise stands in an
# assign statement ("assign scan_out[5] = net7822;"), and the instance is sought on that net.
instance_on() {
  local found alias
  found=$(net=$1 awk '
    BEGIN { net = ENVIRON["net"] }
    /^ [A-Za-z]/ && NF >= 3 { current = $2 }
    index($0, "(" net ")") { print current; exit }' "$netlist")
  if [[ -z $found ]]; then
    alias=$(net=$1 awk 'BEGIN { net = ENVIRON["net"] }
      $1 == "assign" && $2 == net && $3 == "=" { sub(/;$/, "", $4); print $4; exit }' "$netlist")
    if [[ -n $alias ]]; then
      found=$(net=$alias awk '
        BEGIN { net = ENVIRON["net"] }
        /^ [A-Za-z]/ && NF >= 3 { current = $2 }
        index($0, "(" net ")") { print current; exit }' "$netlist")
    fi
  fi
  printf '%s\n' "$found"
}

# Copy with one pin of one instance reconnected. An empty net leaves the pin open, and a fifth
# argument declares a new wire.
reconnect() {
  local name=$1 instance=$2 pin=$3 net=$4 new_net=${5:-}
  instance=$instance pin=$pin net=$net new_net=$new_net awk '
    BEGIN { instance = ENVIRON["instance"]; pin = ENVIRON["pin"]; net = ENVIRON["net"]; new_net = ENVIRON["new_net"] }
    new_net != "" && !declared && /^ *wire / { print " wire " new_net ";"; declared = 1 }
    $2 == instance && NF >= 2 { inside = 1 }
    inside && (start = index($0, "." pin "(")) {
      rest = substr($0, start + length(pin) + 2)
      $0 = substr($0, 1, start - 1) "." pin "(" net ")" substr(rest, index(rest, ")") + 1)
      inside = 0
    }
    inside && /\);[ \t]*$/ { inside = 0 }
    { print }' "$netlist" > "$work/$name.v"
  if cmp -s "$netlist" "$work/$name.v"; then
    echo "$name: the copy is unchanged"
    exit 1
  fi
}

# Faults
# Chain 0 and chain 1 each give the flop halfway along, and chain 15 its first flop.
middle_0=$(token "$(flop 0 500)")
middle_1=$(token "$(flop 1 500)")
first_15=$(token "$(flop 15 0)")
scan_out_3=$(instance_on 'scan_out[3]')
scan_out_4=$(instance_on 'scan_out[4]')
scan_out_5=$(instance_on 'scan_out[5]')
nand=$(awk '$1 ~ /^NAND2/ && NF >= 3 { print $2; exit }' "$netlist")
for item in "$middle_0" "$middle_1" "$first_15" "$scan_out_3" "$scan_out_4" "$scan_out_5" "$nand"; do
  if [[ -z $item || $item == '\' ]]; then
    echo "a flop or driver to fault was not found in $netlist"
    exit 1
  fi
done

reconnect moved_si "$middle_0" SI "$(pin_net "$middle_1" SI)"
reconnect wrong_scan_out "$scan_out_3" A "$(pin_net "$scan_out_4" A)"
reconnect open_si "$middle_0" SI ""
reconnect undriven_si "$middle_0" SI scan_fault_open scan_fault_open
reconnect logic_si "$middle_0" SI "$(pin_net "$nand" Y)"
reconnect two_clocks "$middle_0" CLK "$(pin_net "$first_15" CLK)"
reconnect no_flop "$scan_out_5" A 'scan_in[5]'

# Each copy must fail, with the cause named
status=0
check() {
  local name=$1 expected
  shift
  trace "$name" "$work/$name.v"
  local result=$?
  if (( result != 1 )) || [[ -e $work/$name.scan_chains ]]; then
    echo "$name: the trace did not fail as it must (exit $result, log $work/$name.log)"
    status=1
    return
  fi
  for expected in "$@"; do
    if ! grep '^FAIL: ' "$work/$name.log" | grep -F "$expected" > /dev/null; then
      echo "$name: no FAIL line with \"$expected\" (log $work/$name.log)"
      status=1
      return
    fi
  done
  echo "$name: failed as it must"
  grep -m 3 '^FAIL' "$work/$name.log"
}
check moved_si 'chain 0 starts at scan_in[1], not at scan_in[0]' 'are on chains 0 and 1' 'scan flops on no chain'
check wrong_scan_out 'chain 3 starts at scan_in[4], not at scan_in[3]' 'are on chains 3 and 4'
check open_si 'chain 0: '"${middle_0#\\}"' has an open SI'
check undriven_si 'chain 0: net scan_fault_open has no driver'
check logic_si "chain 0: ${nand#\\} (" ' pin Y) drives the chain'
check two_clocks 'chain 0 has flops on more than one clock: clk' 'cfg_clk'
check no_flop 'chain 5 holds no flop'
exit $status
