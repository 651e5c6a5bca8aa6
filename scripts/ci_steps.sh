#!/usr/bin/env bash
# Continuous integration steps; each runs to the end, and the summary line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED ($((SECONDS - start)) s); last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log"
  fi
}

signoff_step() {
  local out=$1
  shift
  signoff run signoff/arosa_ppe.toml -j 8 --out "$out" "$@"
}

# Function: lock, design description, the testbench on the RTL, mutants and coverage
step function signoff_step build/ci/signoff_function --only lock,design,bench,mutants,coverage

# Flow at full size through detailed routing, fill and the GDS
step flow make finish

# Constraints and taps on the placed block
step early signoff_step build/ci/signoff_early --early build/arosa_ppe/5_place.def

# Routed block: constraints that match nothing or leave endpoints open, macros, supplies,
# router violations and open nets, slack in both modes at both corners
step layout signoff_step build/ci/signoff_layout --only constrained,sdc,exceptions,macros,grid,routing,slack

# Floorplan and scan targets
step floorplan make check_floorplan

# Last netlist of the flow against the RTL
step equivalence make equiv

echo
if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
