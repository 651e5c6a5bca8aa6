# Setup ECO on the routed block, against the sign-off's parasitics and port budgets

set ::clock_tree_built 1
source flow/corners.tcl

set reports $::env(REPORTS_DIR)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)

# Timing as the sign-off reads it
read_spef $::env(ECO_SPEF)
report_stage 7_eco_before

global_route -start_incremental

# Hold buffers on the slowest paths
# Hold repair placed its buffers against the flow's own port budgets, and a few of them sit on
# paths that setup binds at the sign-off's. Each such buffer takes the cell, of the buffers in
# ECO_HOLD_CELLS, that leaves most setup slack through it while the hold slack through it at FF
# stays at ECO_HOLD_FLOOR or more.
set hold_buffers {}
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $::env(ECO_SETUP_MARGIN) \
  -group_path_count 10000 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[string match hold* [get_name $cell]]} {
      dict set hold_buffers [get_full_name $cell] 1
    }
  }
}
set trade_report [open $reports/7_eco_hold_buffers.rpt w]
puts $trade_report [format "%-16s %-22s %-22s %9s %9s %9s %9s" buffer was now setup_was setup_now hold_was \
  hold_now]
foreach name [dict keys $hold_buffers] {
  set cell [get_cells $name]
  set output [get_pins $name/Y]
  set was [get_property $cell ref_name]
  set setup_was [get_property $output slack_max]
  set hold_was [get_property $output slack_min]
  set best $was
  set best_setup $setup_was
  foreach master $::env(ECO_HOLD_CELLS) {
    replace_cell $cell $master
    if {[get_property $output slack_min] >= $::env(ECO_HOLD_FLOOR) && [get_property $output slack_max] > $best_setup} {
      set best $master
      set best_setup [get_property $output slack_max]
    }
  }
  replace_cell $cell $best
  puts $trade_report [format "%-16s %-22s %-22s %9.1f %9.1f %9.1f %9.1f" $name $was $best $setup_was \
    [get_property $output slack_max] $hold_was [get_property $output slack_min]]
}
close $trade_report
puts "ECO: [dict size $hold_buffers] hold buffers on paths under $::env(ECO_SETUP_MARGIN) ps of setup slack"

# Buffers and inverters behind the inputs
# On an input port's path under the setup margin, each buffer and inverter takes its SLVT twin
# where that leaves more setup slack and the hold slack through it at FF stays at ECO_HOLD_FLOOR.
set input_cells {}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -corner slow \
  -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV)\w+_ASAP7_75t_(R|L)$} [get_property $cell ref_name]]} {
      dict set input_cells [get_full_name $cell] [get_full_name $pin]
    }
  }
}
set swapped 0
dict for {name output_name} $input_cells {
  set cell [get_cells $name]
  set output [get_pins $output_name]
  set was [get_property $cell ref_name]
  set twin [regsub {_(R|L)$} $was _SL]
  if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
  set setup_was [get_property $output slack_max]
  replace_cell $cell $twin
  if {[get_property $output slack_min] < $::env(ECO_HOLD_FLOOR) || [get_property $output slack_max] <= $setup_was} {
    replace_cell $cell $was
  } else {
    incr swapped
  }
}
puts "ECO: $swapped of [dict size $input_cells] buffers and inverters on input paths to SLVT"

# Repair
# Paths under the setup margin are repaired with buffering and gate cloning too. The pk_ready
# input drives the select of all 65 pin registers, and its slow branch behind the 22- to 43-load
# gate sets the setup of that class, which sizing alone does not mend.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

# Peak port leaves
# pk_ready's select reaches all 65 pin registers and the spare flag, and both its setup at SS and
# its hold at FF and SS bind, with the port budget counted from the register nearest the mean clock
# arrival, deep in the gated tree. The leaf buffers of these registers keep their places and
# wires, and each takes the cell of ECO_LEAF_CELLS that gives its registers the best of their three margins
# (setup against ECO_SETUP_MARGIN, hold against ECO_PORT_HOLD at FF and ECO_PORT_HOLD_SS at SS),
# as long as the block's worst slacks lose no more than 0.5 ps where they are under those floors. An RVT leaf is slower at SS by more than at FF, so it widens the window between
# the class's setup and hold.
proc class_margin {pins} {
  set margin 1e9
  foreach pin $pins {
    set margin [expr {min($margin, [get_property $pin slack_max] - $::env(ECO_SETUP_MARGIN))}]
    foreach {corner floor} [list fast $::env(ECO_PORT_HOLD) slow $::env(ECO_PORT_HOLD_SS)] {
      set path [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0]
      if {$path ne ""} {
        set margin [expr {min($margin, [get_property $path slack] - $floor)}]
      }
    }
  }
  return $margin
}

proc block_worst {} {
  list [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]
}

set class_leaves {}
foreach pin [get_fanout -from [get_ports pk_ready] -endpoints_only] {
  if {[get_name $pin] ne "D"} continue
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    dict lappend class_leaves [[$driver getInst] getName] $pin
  }
}
set leaf_report [open $reports/7_eco_peak_leaves.rpt w]
lassign [block_worst] block_setup block_hold_fast block_hold_slow
dict for {leaf leaf_pins} $class_leaves {
  set margin [class_margin $leaf_pins]
  puts $leaf_report [format "%-24s %-24s %8.1f" $leaf start $margin]
}
foreach pass {1 2} {
  dict for {leaf leaf_pins} $class_leaves {
    set cell [get_cells $leaf]
    set best [get_property $cell ref_name]
    set margin [class_margin $leaf_pins]
    foreach master $::env(ECO_LEAF_CELLS) {
      replace_cell $cell $master
      set trial [class_margin $leaf_pins]
      lassign [block_worst] setup hold_fast hold_slow
      if {$trial > $margin + 0.05 && $setup >= min($block_setup, $::env(ECO_SETUP_MARGIN)) - 0.5 &&
          $hold_fast >= min($block_hold_fast, $::env(ECO_PORT_HOLD)) - 0.5 &&
          $hold_slow >= min($block_hold_slow, $::env(ECO_PORT_HOLD_SS)) - 0.5} {
        set margin $trial
        set best $master
      }
    }
    replace_cell $cell $best
    lassign [block_worst] block_setup block_hold_fast block_hold_slow
    puts $leaf_report [format "%-24s %-24s %8.1f" $leaf $best $margin]
  }
}
close $leaf_report
set class_pins [concat {*}[dict values $class_leaves]]
puts [format "ECO: %d peak port leaves, class margin %.1f ps" [dict size $class_leaves] [class_margin $class_pins]]

# Port input hold
# The flow's own hold repair timed the input ports from its own reference registers. Where an
# input's path reads under ECO_PORT_HOLD at FF, or under ECO_PORT_HOLD_SS at SS, against the
# sign-off's, it gets a pad at the pin nearest its endpoint whose setup has ECO_PORT_PAD_SETUP_ROOM
# to spare. On the pk_ready select that is the fast branch's input of each pin register's mux, so
# the slow branch, which sets the class's setup, keeps its delay. A pad whose delay leaves that pin
# under ECO_PORT_PAD_SETUP_FLOOR of setup is removed again, and the pin keeps its hold.
set padded {}
foreach {corner floor} [list fast $::env(ECO_PORT_HOLD) slow $::env(ECO_PORT_HOLD_SS)] {
  foreach path_end [find_timing_paths -from [all_inputs] -path_delay min -corner $corner -slack_max $floor \
    -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [lreverse [get_property $path_end points]] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} break
      if {[get_property $pin direction] ne "input"} continue
      if {[get_property $pin slack_max] < $::env(ECO_PORT_PAD_SETUP_ROOM)} continue
      set name [get_full_name $pin]
      if {![dict exists $padded $name]} {
        insert_buffer -buffer_cell $::env(ECO_PORT_PAD_CELL) -load_pins [list $pin] -buffer_name hold_pad_port \
          -net_name hold_pad_port
        dict set padded $name 1
        # A pad whose own delay takes the pin's setup under ECO_PORT_PAD_SETUP_FLOOR is taken back.
        set setup_after [get_property [get_pins $name] slack_max]
        if {$setup_after < $::env(ECO_PORT_PAD_SETUP_FLOOR)} {
          set iterm [$block findITerm $name]
          set pad_net [$iterm getNet]
          set pad [[driver_of $pad_net] getInst]
          set input_net [[$pad findITerm A] getNet]
          $iterm disconnect
          $iterm connect $input_net
          odb::dbInst_destroy $pad
          odb::dbNet_destroy $pad_net
          dict set padded $name 0
          puts [format "ECO: pad at %s taken back, setup %.1f ps with it" $name $setup_after]
        }
      }
      break
    }
  }
}
puts "ECO: [llength [lsearch -all [dict values $padded] 1]] port input paths padded for hold"

# Hold buffers taken back
# Hold was repaired on the estimated and then the flow's own parasitics, with a margin at each
# step, so some buffers hold more than their paths need on the sign-off's parasitics. A buffer
# goes when every hold path through it, less the buffer's own delay, keeps ECO_HOLD_FLOOR at FF
# and at SS (ECO_PORT_HOLD and ECO_PORT_HOLD_SS for paths from an input port). A buffer on no
# timed path, or at a port, stays. Its loads move to its input net, and the changed nets are
# routed again below.
proc hold_room {pin} {
  set room 1e9
  foreach corner {fast slow} {
    set path [lindex [find_timing_paths -through $pin -path_delay min -corner $corner] 0]
    if {$path eq ""} {
      return -1
    }
    set arrivals {}
    foreach point [get_property $path points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $arrivals $cell/A] || ![dict exists $arrivals $cell/Y]} {
      return -1
    }
    set delay [expr {[dict get $arrivals $cell/Y] - [dict get $arrivals $cell/A]}]
    set from_port [get_property [get_property $path startpoint] is_port]
    if {$corner eq "fast"} {
      set floor [expr {$from_port ? $::env(ECO_PORT_HOLD) : $::env(ECO_HOLD_FLOOR)}]
    } else {
      set floor [expr {$from_port ? $::env(ECO_PORT_HOLD_SS) : $::env(ECO_HOLD_FLOOR)}]
    }
    set room [expr {min($room, [get_property $path slack] - $delay - $floor)}]
  }
  return $room
}

set candidates {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]] && [is_buffer $inst]} {
    lappend candidates [list [$inst getName] [hold_room [get_pins [$inst getName]/A]]]
  }
}
set taken_back 0
set take_report [open $reports/7_eco_hold_taken_back.rpt w]
puts $take_report [format "%-16s %9s" buffer room_ps]
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  lassign $candidate name room
  if {$room < 0} break
  set room [hold_room [get_pins $name/A]]
  if {$room < 0} continue
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {[llength [$output_net getBTerms]] || [llength [$input_net getBTerms]]} continue
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  puts $take_report [format "%-16s %9.1f" $name $room]
  incr taken_back
}
close $take_report
puts "ECO: $taken_back hold buffers taken back"

detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/7_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

write_db $::env(STAGE_OUTPUT)

# Timing on the flow's own extraction of the changed routes
set spef [file rootname $::env(STAGE_OUTPUT)].spef
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $spef
read_spef $spef
report_stage 7_eco
