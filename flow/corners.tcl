# Slow and fast corners, checkpoint and constraints for the stages behind placement

define_corners slow fast
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLVT cells for the tree buffers
# Their LEF goes in ahead of the Liberty files, since cells without a LEF master become dont-use.
set have_slvt 0
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findMaster [lindex $::env(CLOCK_TREE_BUFFERS) 0]] ne "NULL"} {
    set have_slvt 1
  }
}
if {!$have_slvt} {
  read_lef -library $::env(CLOCK_TREE_LEF)
}

foreach lib [concat $::env(SYNTH_LIBS) $::env(CLOCK_TREE_SLOW_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(CLOCK_TREE_FAST_LIBS)] {
  read_liberty -corner fast $lib
}

# Constraints
# Read again once the tree stands, so that the port budgets follow the mean clock arrival. The
# scan handling repeats that of the placement: the enable is left free so that repair sees the
# shift paths, and the scan port budgets belong to the shift mode. The ECO reads the functional
# constraints as written out for the sign-off's timer instead.
proc read_constraints {} {
  if {[info exists ::env(ECO_SDC)]} {
    read_sdc $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
    return
  }
  read_sdc $::env(FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
  # The scan inputs keep their hold check, so that hold repair also covers the shift paths into
  # the scan flops; their setup belongs to the 10 ns shift clock and is cut here.
  unset_path_exceptions -from [get_ports scan_in*]
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -from [get_ports scan_en]
  set_false_path -to [get_ports scan_out*]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

read_constraints
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(CLOCK_TREE_CELLS)

# Clock network
proc is_buffer {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![is_clock_gate $inst]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Nets of a clock network from its port down, through buffers and clock gates
proc clock_network {port} {
  set nets {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst] || ([is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $nets
}

# Hold padding at scan inputs
# Hold repair leaves some scan-in pins short of the hold margin, a few ps from a launch on a
# gated branch. A buffer goes in front of each such pin whose setup slack has room for it.
proc pad_hold {margin} {
  set padded 0
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
    -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port] || [get_property $pin slack_max] < $::env(HOLD_PAD_SETUP_ROOM)} continue
    insert_buffer -buffer_cell $::env(HOLD_PAD_CELL) -load_pins [list $pin] -buffer_name hold_pad -net_name hold_pad
    incr padded
  }
  puts "Hold padding: $padded buffers"
  return $padded
}

# Timing summary of a stage at both corners
proc report_stage {stage} {
  set file [open $::env(REPORTS_DIR)/${stage}_timing.rpt w]
  foreach {corner side} {slow max slow min fast min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set line [format "%-5s %-5s worst %8.1f ps  total %10.1f ps" $check $corner \
      [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
    puts $line
    puts $file $line
  }
  close $file
  report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/${stage}_setup_paths.rpt
  report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/${stage}_hold_paths.rpt
  report_clock_latency -corner slow -digits 1
  report_clock_latency -corner slow -digits 1 > $::env(REPORTS_DIR)/${stage}_clock.rpt
  report_clock_skew -corner slow -digits 1 >> $::env(REPORTS_DIR)/${stage}_clock.rpt
  report_design_area
  report_design_area > $::env(REPORTS_DIR)/${stage}_area.rpt
}
