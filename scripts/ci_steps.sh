#!/usr/bin/env bash
# Continuous integration steps; each runs to the end, and the summary line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
begin=$SECONDS

# A step's log, exit status and time go to files of its own, so that steps can run side by side.
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" > "$logs/$name.status"
    echo "--- $name passed ($((SECONDS - start)) s)"
  else
    echo "failed $((SECONDS - start))" > "$logs/$name.status"
    echo "--- $name FAILED ($((SECONDS - start)) s); last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log"
  fi
}

signoff_step() {
  local jobs=$1
  local out=$2
  shift 2
  signoff run signoff/arosa_ppe.toml -j "$jobs" --out "$out" "$@"
}

# Function: lock, design description, the testbench on the RTL, mutants and coverage
# These need no layout, so they run beside the flow on six of the cores.
step function signoff_step 6 build/ci/signoff_function --only lock,design,bench,mutants,coverage &
function_job=$!

# Flow at full size through detailed routing, fill and the GDS
step flow make finish

# Constraints and taps on the placed block, and the last netlist against the RTL
step early signoff_step 3 build/ci/signoff_early --early build/arosa_ppe/5_place.def &
early_job=$!
step equivalence make equiv &
equivalence_job=$!

# Floorplan and scan targets
step floorplan make check_floorplan

# Routed block: constraints that match nothing or leave endpoints open, macros, supplies,
# router violations and open nets, slack in both modes at both corners
step layout signoff_step 8 build/ci/signoff_layout --only constrained,sdc,exceptions,macros,grid,routing,slack

wait $function_job $early_job $equivalence_job

# Summary
passed=0
failed=0
failures=()
echo
for name in function flow early equivalence floorplan layout; do
  status=missing
  seconds=
  if [[ -f $logs/$name.status ]]; then
    read -r status seconds < "$logs/$name.status"
  fi
  printf '%-12s %-7s %6s s\n' "$name" "$status" "${seconds:-}"
  if [[ $status == passed ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
echo "wall time $((SECONDS - begin)) s"
if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
