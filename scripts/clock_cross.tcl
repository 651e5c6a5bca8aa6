# The clock check's figures against the plain timer on the hand-off views
#
# The clock check (scripts/clock_report.tcl) times the routed database in the layout tool. This
# script times the hand-off netlist with the hand-off SPEF, the SS libraries of the hand-off and the
# functional constraints in the plain timer, takes the late arrival of the rising clock edge at every
# register and SRAM clock pin of each clock, as the check does, and compares the sink count, the
# earliest and latest arrival and the skew with the check's report. A difference over CROSS_LIMIT ps
# fails: the check then did not read the parasitics that the block is signed off on.
#
# Environment: CROSS_LIBS, CROSS_NETLIST, CROSS_TOP, CROSS_SDC, CROSS_SPEF, CROSS_REPORT (the clock
# check's report), CROSS_LIMIT (ps).

foreach lib $::env(CROSS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CROSS_NETLIST)
link_design $::env(CROSS_TOP)
read_sdc $::env(CROSS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CROSS_SPEF)

set limit $::env(CROSS_LIMIT)
set failures {}

# The clock check's report: one line per clock, name first
set checked {}
set channel [open $::env(CROSS_REPORT)]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+(\d+)\s+(pass|fail)$} $line -> name sinks earliest latest skew]} {
    dict set checked $name [list $sinks $earliest $latest $skew]
  }
}
close $channel
if {![dict size $checked]} {
  puts "FAIL: no clock line in $::env(CROSS_REPORT)"
  exit 1
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $checked $name]} {
    lappend failures "$name is not in the clock check's report"
    continue
  }
  set head "($name ^) r "
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      lappend failures "no late rising arrival of $name at [get_full_name $pin]"
      continue
    }
    lappend arrivals $late
  }
  if {![llength $arrivals]} {
    lappend failures "$name reaches no register in the plain timer"
    continue
  }
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set skew [expr {$latest - $earliest}]
  lassign [dict get $checked $name] check_sinks check_earliest check_latest check_skew
  set line [format "%-8s sinks %6d / %6d  earliest %8.1f / %8.1f  latest %8.1f / %8.1f  skew %6.1f / %6.1f ps (plain timer / clock check)" \
    $name [llength $arrivals] $check_sinks $earliest $check_earliest $latest $check_latest $skew $check_skew]
  puts $line
  if {[llength $arrivals] != $check_sinks} {
    lappend failures "$name: [llength $arrivals] sinks in the plain timer, $check_sinks in the clock check"
  }
  foreach figure {earliest latest skew} {
    set ours [set $figure]
    set theirs [set check_$figure]
    if {abs($ours - $theirs) > $limit} {
      lappend failures [format "%s %s: %.1f ps in the plain timer, %.1f ps in the clock check, apart by more than %s ps" \
        $name $figure $ours $theirs $limit]
    }
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "The clock check agrees with the plain timer on the hand-off views within $limit ps"
