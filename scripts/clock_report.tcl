# Clock insertion delay and skew at SS on the routed block

set ::clock_tree_built 1
source flow/corners.tcl

# Limits of the Arosa-PPE block implementation specification (Targets)
set insertion_limit 380.0
set skew_limit 60.0

# Clock networks
# Every net of a tree must be routed, since an unrouted sink would read as an early, ideal pin.
# A clock without tree buffers is unbuilt, whatever its figures say.
set failures {}
set tree_buffers {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set buffers 0
  foreach source [get_property $clock sources] {
    foreach net [clock_network [get_full_name $source]] {
      if {[$net getWire] eq "NULL"} {
        lappend failures "clock net [$net getName] of $name has no routing"
      }
      set driver [driver_of $net]
      if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        incr buffers
      }
    }
  }
  dict set tree_buffers $name $buffers
  if {$buffers == 0} {
    lappend failures "$name has no clock tree"
  }
}

# Parasitics of the routed block with the cut resistances, the extraction that the block is
# signed off on and that the hand-off SPEF holds (CLOCK_SPEF)
read_spef $::env(CLOCK_SPEF)

# Late arrival of the rising clock edge at every register and SRAM clock pin, slow corner
# Skew is the spread of these late arrivals, so the gap between the early and late derates is
# not counted in it.
if {[info exists ::env(CLOCK_REPORT)]} {
  set report_file $::env(CLOCK_REPORT)
} else {
  set report_file $::env(REPORTS_DIR)/clock_insertion_skew.rpt
}
set report [open $report_file w]
puts $report "# parasitics $::env(CLOCK_SPEF)"
puts $report [format "%-8s %6s %10s %10s %10s %9s  %s" clock sinks earliest_ps latest_ps skew_ps buffers verdict]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set head "($name ^) r "
  set pins [all_registers -clock $clock -rise_clock $clock -clock_pins]
  if {![llength $pins]} {
    lappend failures "$name reaches no register"
    continue
  }
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      lappend failures "no late rising arrival of $name at [get_full_name $pin]"
      continue
    }
    lappend arrivals [list $late [get_full_name $pin]]
  }
  if {![llength $arrivals]} continue
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]

  set buffers [dict get $tree_buffers $name]
  set verdict [expr {$buffers ? "pass" : "fail"}]
  if {$latest > $insertion_limit} {
    set verdict fail
    lappend failures [format "%s insertion %.1f ps at %s, limit %.0f ps" $name $latest $latest_pin $insertion_limit]
  }
  if {$skew > $skew_limit} {
    set verdict fail
    lappend failures [format "%s skew %.1f ps between %s and %s, limit %.0f ps" $name $skew $earliest_pin \
      $latest_pin $skew_limit]
  }
  set line [format "%-8s %6d %10.1f %10.1f %10.1f %9d  %s" $name [llength $arrivals] $earliest $latest $skew \
    $buffers $verdict]
  puts $line
  puts $report $line
  puts $report "  earliest $earliest_pin"
  puts $report "  latest   $latest_pin"
}

foreach failure $failures {
  puts "FAIL: $failure"
  puts $report "FAIL: $failure"
}
close $report
if {[llength $failures]} {
  exit 1
}
puts "Clock insertion and skew within the limits at SS"
