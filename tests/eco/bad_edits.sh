#!/usr/bin/env bash
# The metal-only ECO stage must pass the rehearsal's edit list on the routed base and stop on each
# list with one fault, with that fault's own message, before it routes.
# Usage: tests/eco/bad_edits.sh BASE_ODB EDITS WORK_DIR, run from make, which sets the flow's
# variables and PNR_RUN, the layout tool's command
set -uo pipefail
base=$1
edits=$2
work=$3
mkdir -p "$work"

run_stage() {
  local name=$1 list=$2
  mkdir -p "$work/$name/reports"
  rm -f "$work/$name"/final.*
  REPORTS_DIR=$work/$name/reports STAGE_INPUT=$base ECO_EDITS=$list STAGE_OUTPUT=$work/$name/final.odb \
    ${PNR_RUN:?} flow/metal_eco.tcl > "$work/$name.log" 2>&1
}

# The rehearsal's list
if ! run_stage unchanged "$edits" || [[ ! -s $work/unchanged/final.odb ]]; then
  echo "unchanged: the stage failed on $edits (log $work/unchanged.log)"
  grep -m 5 'Error\|ERROR' "$work/unchanged.log"
  exit 1
fi
echo "unchanged: passed as it must"

# Bad lists, each with the message that must stop the stage
# name|message|edit lines (separated by ';')
cases=(
  "not_an_edit|not an edit: move _119796_ 10 20|move _119796_ 10 20"
  "pin_still_on_net|spare_north_28_oai22x1_0/A1 is still on spare_north_28_low|connect spare_north_28_oai22x1_0 A1 net5464"
  "wrong_net|_119796_/A1 is on net5464, not on _000053_|disconnect _119796_ A1 _000053_"
  "no_instance|no instance spare_north_99_oai22x1_0|disconnect spare_north_99_oai22x1_0 A1"
  "second_driver|the edits leave nets without a single driver|connect spare_north_28_oai22x1_0 Y _055909_"
  "no_driver|the edits leave nets without a single driver|disconnect _119796_ Y _055909_"
  "swap_of_masters|spare_north_28_oai22x1_0 and spare_north_28_sdfhx1_1 are of different masters|swap spare_north_28_oai22x1_0 spare_north_28_sdfhx1_1"
)

status=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name message lines <<< "$entry"
  list=$work/$name.edits
  tr ';' '\n' <<< "$lines" > "$list"
  if run_stage "$name" "$list"; then
    echo "$name: the stage passed a bad list"
    status=1
  elif ! grep -q -F -- "$message" "$work/$name.log"; then
    echo "$name: the stage failed, but not with '$message' (log $work/$name.log)"
    grep -m 3 'Error\|ERROR' "$work/$name.log"
    status=1
  elif [[ -e $work/$name/final.odb ]]; then
    echo "$name: the stage stopped but wrote a database"
    status=1
  else
    echo "$name: stopped as it must ($message)"
  fi
done
if [[ $status -ne 0 ]]; then
  echo "ECO stage fault test: FAIL"
  exit 1
fi
echo "ECO stage fault test: ${#cases[@]} bad lists stopped, the rehearsal's list passed"
