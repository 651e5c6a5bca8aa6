# Port timing of the routed block, or of its timing model in a wrapper, at one corner and mode

set side $::env(MODEL_CHECK_SIDE)
set wrapper_top $::env(HANDOFF_NAME)_model_wrapper

foreach lib $::env(MODEL_CHECK_LIBS) {
  read_liberty $lib
}
if {$side eq "block"} {
  read_db $::env(STAGE_INPUT)
  read_spef $::env(MODEL_CHECK_SPEF)
} else {
  read_liberty $::env(MODEL_CHECK_MODEL)
  read_verilog $::env(MODEL_CHECK_WRAPPER)
  link_design $wrapper_top
}

# Constraints as the sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(MODEL_CHECK_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {$side eq "block"} {
  # Read again, since the budgets asked for arrivals before the loads were set.
  read_spef $::env(MODEL_CHECK_SPEF)
} else {
  # The model's checks hold the block's own derates and its delays do not, so the derates of the
  # constraints reach its delays only.
  set_timing_derate -cell_check -early 1.0 [get_cells u_model]
  set_timing_derate -cell_check -late 1.0 [get_cells u_model]
}
# Neither mode times the scan enable, so its arcs are judged in the shift mode with the enable free.
if {$::env(MODEL_CHECK_MODE) eq "enable"} {
  unset_case_analysis [get_ports scan_en]
}

set ports {}
foreach object [get_ports *] {
  set direction [get_property $object direction]
  if {$direction in {input output}} {
    lappend ports [list [get_full_name $object] $direction $object]
  }
}
set ports [lsort -dictionary -index 0 $ports]

# Wrapper for the model side
# The block's ports, with one instance of the model cell wired to them
if {$side eq "block"} {
  set buses {}
  foreach entry $ports {
    lassign $entry name direction
    set bit {}
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict lappend buses $name {*}$bit
    dict set directions $name $direction
  }
  set names [lsort [dict keys $buses]]
  set file [open $::env(MODEL_CHECK_WRAPPER) w]
  puts $file "module $wrapper_top ([join $names {, }]);"
  foreach name $names {
    set bits [dict get $buses $name]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $file "  [dict get $directions $name] $range$name;"
  }
  puts $file "  $::env(HANDOFF_NAME) u_model ("
  puts $file [join [lmap name $names { format "    .%s(%s)" $name $name }] ",\n"]
  puts $file "  );"
  puts $file "endmodule"
  close $file
}

# Port timing
# Times are taken at the port, so that the budgets and their reference registers drop out:
# setup is the capture edge less the latest required time at the input, hold the earliest
# required time less the capture edge, and clock-to-out the arrival at the output less the
# launch edge.
proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# The clock and edge time that launch a path, from its tag
proc launch {end} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [[$end path] tag] -> name mark]} {
    error "no launching clock in the tag of the path to [get_full_name [get_property $end endpoint]]"
  }
  set waveform [[lindex [get_clocks $name] 0] waveform]
  list $name [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]
}

# The rows of one port's path ends. A search frees the path ends of the search before it, so the
# ends of each search are read before the next one starts.
proc end_rows {port direction edge ends} {
  set rows {}
  foreach end $ends {
    set late [expr {[$end min_max] eq "max"}]
    if {$direction eq "input"} {
      set clock [get_name [$end target_clk]]
      set port_arrival [expr {[get_property [lindex [get_property $end points] 0] arrival] * 1e-12}]
      set inside [expr {[$end data_arrival_time] - $port_arrival}]
      if {[$end is_path_delay]} {
        # Bounds without clock latency: the delay inside the block and the check at its end
        set arc [expr {$late ? "max_delay" : "min_delay"}]
        set value [expr {$late ? $inside + [$end margin] : $inside - [$end margin]}]
      } else {
        # The port's required time on this path, taken back from its end, since the port's own
        # required time is the worst over all its ends.
        set arc [$end check_role]
        set required [expr {[$end data_required_time] - $inside}]
        # Single-cycle capture edge: the next edge after the launch for setup, the same for hold
        set period [[$end target_clk] period]
        set edge_time [[$end target_clk_edge] time]
        set cycles [expr {([lindex [launch $end] 1] - $edge_time) / $period}]
        set cycles [expr {$late ? floor($cycles + 1e-6) + 1 : floor($cycles + 1e-6)}]
        set edge_time [expr {$edge_time + $cycles * $period}]
        set value [expr {$late ? $edge_time - $required : $required - $edge_time}]
      }
    } else {
      lassign [launch $end] clock edge_time
      set arc [expr {$late ? "out_max" : "out_min"}]
      set value [expr {[$end data_arrival_time] - $edge_time}]
    }
    lappend rows [join [list $port $direction $arc $edge $clock [ps $value] [ps [$end slack]] -] \t]
  }
  return $rows
}

set out [open $::env(MODEL_CHECK_OUT) w]
puts $out [join {port direction arc edge clock value_ps slack_ps slew_ps} \t]
foreach entry $ports {
  lassign $entry port direction object
  puts $out [join [list $port $direction port - - - - -] \t]
  foreach edge {rise fall} {
    set rows {}
    if {$direction eq "input"} {
      foreach clock [all_clocks] {
        lappend rows {*}[end_rows $port $direction $edge [find_timing_paths -${edge}_from $object -to $clock \
          -path_delay min_max -group_path_count 1 -endpoint_path_count 1]]
      }
    } else {
      lappend rows {*}[end_rows $port $direction $edge [find_timing_paths -${edge}_to $object -path_delay min_max \
        -group_path_count 1 -endpoint_path_count 1]]
    }
    foreach row $rows {
      puts $out $row
    }
  }
}

# Clock insertion
# Without derates, as a clock tree builder reads it. On the model side the latency reaches only
# the model's clock pin, and the model's own tree delay is added from its tables by the compare
# script, at the slew given here.
unset_timing_derate
foreach clock [all_clocks] {
  set name [get_name $clock]
  with_output_to_variable text [list report_clock_latency -clock $clock -digits 3]
  if {![regexp {\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\n} $text -> earliest latest]} {
    error "no latency of $name in report_clock_latency"
  }
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    set slews {- -}
    if {$side eq "model"} {
      set pin [get_pins u_model/$port]
      set slews [list [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]]
    }
    foreach arc {insertion_min insertion_max} value [list $earliest $latest] slew $slews {
      puts $out [join [list $port input $arc rise $name [format %.2f $value] - $slew] \t]
    }
  }
}
close $out
