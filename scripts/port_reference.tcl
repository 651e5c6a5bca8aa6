# Port reference registers and port register arrivals of a layout, for run records (design review DR-11)

set ::clock_tree_built 1
source flow/corners.tcl
if {[info exists ::env(PORT_SPEF)]} {
  read_spef $::env(PORT_SPEF)
} else {
  estimate_parasitics -placement
}

set report [open $::env(PORT_REPORT) w]

# Reference pins
# The constraints' port budgets count from the register that at_mean_arrival picks, the one nearest
# the mean clock arrival at every corner. It is asked again here, on the same layout.
set means {}
puts $report [format "%-8s %-70s %8s %8s %8s %8s" clock reference_pin ss ff mean_ss mean_ff]
foreach clock {clk cfg_clk} {
  set words [at_mean_arrival $clock]
  set index [lsearch $words -reference_pin]
  if {$index < 0} {
    puts "FAIL: no reference pin for $clock"
    exit 1
  }
  set pin [lindex $words [expr {$index + 1}]]
  set mean_slow [mean_clock_arrival $clock slow]
  set mean_fast [mean_clock_arrival $clock fast]
  dict set means $clock [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  puts $report [format "%-8s %-70s %8.1f %8.1f %8.1f %8.1f" $clock [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $mean_slow $mean_fast]
}

# Port classes
# Offsets of the registers that the ports reach from the reference pin, late arrival at SS and
# early arrival at FF alike, so that derates cancel.
set classes {
  sb_in       in  clk     {sb_in_valid sb_in_data* sb_in_tag*}
  sb_out_rdy  in  clk     {sb_out_ready}
  sb_out      out clk     {sb_in_ready sb_out_valid sb_out_data* sb_out_tag*}
  pk_ready    in  clk     {pk_ready}
  pk_out      out clk     {pk_valid pk_data*}
  cfg_in      in  cfg_clk {cfg_in_req cfg_in_we cfg_in_addr* cfg_in_wdata* cfg_out_ack cfg_out_rdata*}
  cfg_out     out cfg_clk {cfg_in_ack cfg_in_rdata* cfg_out_req cfg_out_we cfg_out_addr* cfg_out_wdata*}
}
puts $report ""
puts $report [format "%-11s %6s %9s %9s %9s %9s %9s %9s" class regs ss_min ss_mean ss_max ff_min ff_mean ff_max]
foreach {class direction clock ports} $classes {
  if {$direction eq "in"} {
    set pins [get_fanout -from [get_ports $ports] -endpoints_only]
  } else {
    set pins [get_fanin -to [get_ports $ports] -startpoints_only]
  }
  set clock_pins {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
    if {$clock_pin ne ""} {
      lappend clock_pins $clock_pin
    }
  }
  set clock_pins [lsort -unique $clock_pins]
  if {![llength $clock_pins]} {
    puts "FAIL: no registers on the $class ports"
    exit 1
  }
  lassign [dict get $means $clock] mean_slow mean_fast
  set slow {}
  set fast {}
  foreach pin $clock_pins {
    lappend slow [expr {[get_property $pin arrival_max_rise] - $mean_slow}]
    lappend fast [expr {[get_property $pin arrival_min_rise] - $mean_fast}]
  }
  set slow [lsort -real $slow]
  set fast [lsort -real $fast]
  puts $report [format "%-11s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $class [llength $clock_pins] \
    [lindex $slow 0] [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] [lindex $slow end] \
    [lindex $fast 0] [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}] [lindex $fast end]]
}
close $report
puts "port_reference: wrote $::env(PORT_REPORT)"
