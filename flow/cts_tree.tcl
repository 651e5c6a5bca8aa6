# Clock tree: the tree, the SRAM clock pins and their taps, and the trunk rule

source flow/corners.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)

# Clock ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers, and hold repair would then pad every SRAM input. Their pins are left out here and
# hung on the register tree once it stands.
set sram_pins {}
foreach port $clock_ports {
  foreach net [clock_network $port] {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins [list $iterm $net]
      }
    }
  }
}
foreach entry $sram_pins {
  [lindex $entry 0] disconnect
}
puts "Clock tree: [llength $sram_pins] SRAM clock pins taken off the tree"

# Tree
# The tree is built with SLVT buffers only. The builder's own non-default rules stay off,
# because the trunk gets its rule below once the tree stands.
unset_dont_use $::env(CLOCK_TREE_CELLS)
clock_tree_synthesis -root_buf [lindex $::env(CLOCK_TREE_BUFFERS) 0] -buf_list $::env(CLOCK_TREE_BUFFERS) \
  -sink_clustering_enable -apply_ndr none
set_dont_use $::env(CLOCK_TREE_CELLS)

# Clock roots beside their ports
# A root buffer that the builder left more than CLOCK_ROOT_PORT_DISTANCE from its port is moved to
# the first row at the port, so that the undriven stub stays short: the port's net then loads the
# chip's driver with little wire, and the model's clock tree arcs start where the block's do.
set moved_roots 0
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    set root [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_buffer $root]} continue
    set box [$root getBBox]
    set width [$box dx]
    set height [$box dy]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance <= $::env(CLOCK_ROOT_PORT_DISTANCE) * $dbu} continue
    set core [$block getCoreArea]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $root setLocation $x $y
    puts [format "Clock tree: root %s of %s moved %.1f um, to its port" [$root getName] $port [expr {$distance / double($dbu)}]]
    incr moved_roots
  }
}
if {$moved_roots} {
  detailed_placement
}

# SRAM clock pins on the register tree
# Each pin joins the leaf net, under the net that it was taken from, whose driver is nearest.
foreach entry $sram_pins {
  lassign $entry iterm root
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best NULL
  set best_distance 0
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {[is_buffer $inst]} {
        lappend pending [output_net $inst]
      } elseif {[is_register $inst]} {
        set leaf 1
      }
    }
    set driver [driver_of $net]
    if {!$leaf || $driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no register branch under [$root getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "Clock tree: %s on %s, driver %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Trunk rule
# Nets of the tree that reach no register or SRAM are the trunk and its branches, and keep the
# rule when an SRAM tap joins them below. They get
# double spacing at the minimum width, since the layers' width tables allow no wire of twice the
# minimum width.
create_ndr -name clock_trunk -spacing *2
set trunk_count 0
foreach port $clock_ports {
  foreach net [clock_network $port] {
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst] || [[$inst getMaster] isBlock]} {
        set trunk 0
      }
    }
    if {$trunk} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunk_count
    }
  }
}
puts "Clock tree: $trunk_count trunk nets under the double rule"

# SRAM clock taps
# The typical-only SRAM views ask for 50 ps of hold at every corner, and the registers that
# launch into an SRAM have about 41 ps of clock to output at FF, so on a leaf nearly every SRAM
# input would need hold buffers. Each SRAM is clocked from a tap higher up its own branch instead.
# A tap is two buffers: a small one beside the tap net's load nearest the SRAM, so the trunk gains
# one input and no wire, and a strong one at the clock pin, which is as heavy as 40 registers.
# The tap climbs one tree buffer at a time while the SRAM's worst input hold at FF is below
# SRAM_HOLD_TARGET. A step is undone when it does not improve that hold, takes the SRAM's input
# setup at SS or its read path hold at FF below their floors, slows its net at SS by more than
# SRAM_TAP_TREE_SHIFT over the tree as built, or puts the SRAM more than SRAM_TAP_SKEW ahead of
# the latest register, since the SRAM pins count in the clock skew. They count at the late end
# too: an SRAM that would stay later than the latest register is itself the latest sink, so a
# step that slows its net by less than the SRAM's lead over the latest register is not undone
# for the shift. A tap never rises above a clock gate. All figures are placement estimates
# before repair.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Worst input hold (FF), worst input setup (SS) and worst read hold (FF) of one SRAM
proc sram_slacks {inst} {
  set hold_in 1e9
  set setup_in 1e9
  set hold_out 1e9
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getNet] eq "NULL" || [$mterm getSigType] in {POWER GROUND CLOCK}} continue
    set pin [get_pins "[$inst getName]/[$mterm getName]"]
    if {[$iterm isInputSignal]} {
      if {[$mterm getName] eq "clk"} continue
      set hold_in [expr {min($hold_in, [get_property $pin slack_min])}]
      set setup_in [expr {min($setup_in, [get_property $pin slack_max])}]
    } elseif {[$iterm isOutputSignal]} {
      set hold_out [expr {min($hold_out, [get_property $pin slack_min])}]
    }
  }
  list $hold_in $setup_in $hold_out
}

proc pin_of {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The net above a net of the tree, if its driver is a tree buffer
proc parent_net {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

# Delay at SS of one net of the tree, from its driver's input to the latest of its other loads
proc stage_delay {net} {
  set driver [[driver_of $net] getInst]
  set input [$driver findITerm [expr {[is_clock_gate $driver] ? "CLK" : "A"}]]
  set start [get_property [pin_of $input] arrival_max_rise]
  set latest $start
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match sram_clk_tap* [[$iterm getInst] getName]]} continue
    set latest [expr {max($latest, [get_property [pin_of $iterm] arrival_max_rise])}]
  }
  expr {$latest - $start}
}

# Stage delays of the tree as built
set built_delay {}
foreach port $clock_ports {
  foreach net [clock_network $port] {
    if {[driver_of $net] ne "NULL" && [llength [$net getBTerms]] == 0} {
      dict set built_delay $net [stage_delay $net]
    }
  }
}

# The first tap buffer joins a net, beside the load that is nearest to the SRAM's clock pin
proc hang_tap {buffer net pin_x pin_y} {
  set best ""
  set best_distance 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $buffer} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  $buffer setLocation {*}$best
}

proc new_buffer {master name x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Latest register clock arrival at SS
# It is read with the SRAM clock pins off the leaves where they wait for their taps. Each pin
# weighs as much as 40 registers, so its leaf's registers would look up to 30 ps late and hold
# every tap below where the skew limit allows.
set waiting_pins {}
foreach entry $sram_pins {
  set iterm [lindex $entry 0]
  lappend waiting_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
estimate_parasitics -placement
set latest_register 0.0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {[$master isBlock]} continue
  set latest_register [expr {max($latest_register, [get_property $pin arrival_max_rise])}]
}
foreach entry $waiting_pins {
  [lindex $entry 0] connect [lindex $entry 1]
}
estimate_parasitics -placement
set earliest_sram [expr {$latest_register - $::env(SRAM_TAP_SKEW)}]
puts [format "SRAM clock taps: latest register clock arrival %.1f ps at SS, no SRAM before %.1f ps" \
  $latest_register $earliest_sram]

set first_master [[ord::get_db] findMaster $::env(SRAM_TAP_FIRST)]
set second_master [[ord::get_db] findMaster $::env(SRAM_TAP_SECOND)]
set tap_report [open $::env(REPORTS_DIR)/6_1_sram_taps.rpt w]
puts $tap_report [format "%-48s %5s %8s %8s %8s %8s %9s %6s  %s" sram level arr_ff arr_ss hold_in setup_in \
  hold_read shift tap_net]
set tap_index 0
foreach entry $sram_pins {
  set iterm [lindex $entry 0]
  set inst [$iterm getInst]
  set name [$inst getName]
  set leaf [$iterm getNet]
  lassign [$iterm getAvgXY] found pin_x pin_y

  # Two buffers, the second at the clock pin, first on the leaf that the pin hung from
  set second [new_buffer $second_master "sram_clk_tap_$tap_index" [expr {$pin_x - [$second_master getWidth]}] $pin_y]
  set first [new_buffer $first_master "sram_clk_tap_first_$tap_index" $pin_x $pin_y]
  set tap_net [new_clock_net "sram_clk_tap_net_$tap_index"]
  set link_net [new_clock_net "sram_clk_tap_link_$tap_index"]
  $iterm disconnect
  $iterm connect $tap_net
  [$second findITerm Y] connect $tap_net
  [$second findITerm A] connect $link_net
  [$first findITerm Y] connect $link_net
  hang_tap $first $leaf $pin_x $pin_y
  incr tap_index
  estimate_parasitics -placement

  set level 0
  set net $leaf
  set shift 0.0
  lassign [sram_slacks $inst] hold_in setup_in hold_out
  while {1} {
    set pin [pin_of $iterm]
    set line [format "%-48s %5d %8.1f %8.1f %8.1f %8.1f %9.1f %6.1f  %s" $name $level \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $hold_in $setup_in $hold_out \
      $shift [$net getName]]
    puts $line
    puts $tap_report $line
    if {$hold_in >= $::env(SRAM_HOLD_TARGET)} break
    set late_by [expr {[get_property $pin arrival_max_rise] - $latest_register}]
    set parent [parent_net $net]
    if {$parent eq "NULL"} break
    if {![dict exists $built_delay $parent]} break
    hang_tap $first $parent $pin_x $pin_y
    estimate_parasitics -placement
    lassign [sram_slacks $inst] next_hold_in next_setup_in next_hold_out
    set shift [expr {[stage_delay $parent] - [dict get $built_delay $parent]}]
    set shift_ok [expr {$shift <= $::env(SRAM_TAP_TREE_SHIFT) || $shift < $late_by}]

    # A step that only comes out too early takes delay buffers between the tap's two buffers,
    # one at a time until the SRAM is no earlier than the skew limit allows, since a whole step
    # of the tree is 20 to 30 ps and would leave that much hold on the table.
    set delays {}
    while {[get_property [pin_of $iterm] arrival_max_rise] < $earliest_sram &&
           [llength $delays] < $::env(SRAM_TAP_DELAYS) && $next_setup_in >= $::env(SRAM_SETUP_FLOOR) &&
           $next_hold_out >= $::env(SRAM_READ_HOLD_FLOOR) && $next_hold_in > $hold_in &&
           $shift_ok} {
      set delay [new_buffer $first_master "sram_clk_tap_delay_[llength $delays]_$tap_index" \
        [expr {$pin_x - 2 * [$second_master getWidth]}] $pin_y]
      set delay_net [new_clock_net "sram_clk_tap_delay_net_[llength $delays]_$tap_index"]
      set second_input [$second findITerm A]
      set link [$second_input getNet]
      [$delay findITerm A] connect $link
      [$delay findITerm Y] connect $delay_net
      $second_input disconnect
      $second_input connect $delay_net
      lappend delays [list $delay $delay_net $link]
      estimate_parasitics -placement
      lassign [sram_slacks $inst] next_hold_in next_setup_in next_hold_out
    }

    if {$next_setup_in < $::env(SRAM_SETUP_FLOOR) || $next_hold_out < $::env(SRAM_READ_HOLD_FLOOR) ||
        $next_hold_in <= $hold_in || !$shift_ok ||
        [get_property [pin_of $iterm] arrival_max_rise] < $earliest_sram} {
      puts $tap_report [format "%-48s %5d %8s %8s %8.1f %8.1f %9.1f %6.1f  %s: step undone" $name \
        [expr {$level + 1}] "" "" $next_hold_in $next_setup_in $next_hold_out $shift [$parent getName]]
      foreach entry [lreverse $delays] {
        lassign $entry delay delay_net link
        set second_input [$second findITerm A]
        $second_input disconnect
        $second_input connect $link
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
      }
      hang_tap $first $net $pin_x $pin_y
      estimate_parasitics -placement
      break
    }
    if {[llength $delays]} {
      incr level
      lassign [list $next_hold_in $next_setup_in $next_hold_out] hold_in setup_in hold_out
      set pin [pin_of $iterm]
      set line [format "%-48s %5d %8.1f %8.1f %8.1f %8.1f %9.1f %6.1f  %s with %d delay buffers" $name $level \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $hold_in $setup_in $hold_out \
        $shift [$parent getName] [llength $delays]]
      puts $line
      puts $tap_report $line
      break
    }
    incr level
    set net $parent
    lassign [list $next_hold_in $next_setup_in $next_hold_out] hold_in setup_in hold_out
  }
}
set sram_arrivals {}
foreach entry $sram_pins {
  lappend sram_arrivals [get_property [pin_of [lindex $entry 0]] arrival_max_rise]
}
set line [format "SRAM clock taps: SRAM pins at %.1f to %.1f ps at SS, latest register %.1f ps" \
  [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] $latest_register]
puts $line
puts $tap_report $line
close $tap_report

# Late clocks for short-hold clusters
# The tree balances each inferred gate's cluster with the free leaves around it. Where the
# registers of a cluster launch into short hold at FF (bank address and write data into their
# SRAM's early tap, configuration words into the next word or the spectral stage, the bins into
# the spectral stage), hold repair would pad every one of those endpoints. Such a gate takes its
# clock through SLVT buffers instead, one at a time while the worst hold of its registers'
# endpoints at FF is below CLUSTER_HOLD_TARGET. A buffer is taken back when it does not improve
# that hold, brings a register later than the latest register at SS, takes the setup of the
# cluster's endpoints at SS below CLUSTER_SETUP_FLOOR, or takes the hold into the cluster's own
# registers at FF below CLUSTER_HOLD_FLOOR. Scan inputs do not count: the chains are restitched
# after the tree.
proc loads_through_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend pending [output_net $inst]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc cluster_endpoints {registers} {
  set outputs {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [pin_of $iterm]
      }
    }
  }
  set endpoints {}
  foreach pin [get_fanout -from $outputs -endpoints_only -levels $::env(CLUSTER_LEVELS)] {
    if {[get_property $pin direction] ne "input" || [get_name $pin] in {SI SE CLK}} continue
    lappend endpoints $pin
  }
  return $endpoints
}

proc cluster_slacks {registers endpoints} {
  set launch_hold 1e9
  set launch_setup 1e9
  foreach pin $endpoints {
    set launch_hold [expr {min($launch_hold, [get_property $pin slack_min])}]
    set launch_setup [expr {min($launch_setup, [get_property $pin slack_max])}]
  }
  set data_hold 1e9
  set latest 0.0
  foreach inst $registers {
    set data_hold [expr {min($data_hold, [get_property [get_pins "[$inst getName]/D"] slack_min])}]
    set latest [expr {max($latest, [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise])}]
  }
  list $launch_hold $launch_setup $data_hold $latest
}

set cluster_report [open $::env(REPORTS_DIR)/6_1_late_clusters.rpt w]
puts $cluster_report [format "%-24s %5s %6s %9s %10s %9s %8s" gate step bits end_hold end_setup data_hold latest]
set delay_index 0
set delayed_gates 0
foreach gate [$block getInsts] {
  if {![is_clock_gate $gate] || ![string match *clockgate* [$gate getName]]} continue
  set registers {}
  foreach iterm [loads_through_buffers [[$gate findITerm GCLK] getNet]] {
    if {[is_register [$iterm getInst]]} {
      lappend registers [$iterm getInst]
    }
  }
  if {![llength $registers]} continue
  set endpoints [cluster_endpoints $registers]
  if {![llength $endpoints]} continue
  lassign [cluster_slacks $registers $endpoints] end_hold end_setup data_hold latest
  if {$end_hold >= $::env(CLUSTER_HOLD_TARGET)} continue

  set clock_pin [$gate findITerm CLK]
  lassign [$gate getLocation] gate_x gate_y
  set step 0
  while {1} {
    puts $cluster_report [format "%-24s %5d %6d %9.1f %10.1f %9.1f %8.1f" [$gate getName] $step \
      [llength $registers] $end_hold $end_setup $data_hold $latest]
    if {$end_hold >= $::env(CLUSTER_HOLD_TARGET)} break
    set above [$clock_pin getNet]
    set buffer [new_buffer $first_master "cluster_delay_$delay_index" $gate_x $gate_y]
    set below [new_clock_net "cluster_delay_net_$delay_index"]
    incr delay_index
    [$buffer findITerm A] connect $above
    [$buffer findITerm Y] connect $below
    $clock_pin disconnect
    $clock_pin connect $below
    estimate_parasitics -placement
    lassign [cluster_slacks $registers $endpoints] next_end_hold next_end_setup next_data_hold next_latest
    if {$next_end_hold <= $end_hold || $next_latest > $latest_register ||
        $next_end_setup < $::env(CLUSTER_SETUP_FLOOR) ||
        $next_data_hold < min($data_hold, $::env(CLUSTER_HOLD_FLOOR))} {
      puts $cluster_report [format "%-24s %5d %6d %9.1f %10.1f %9.1f %8.1f  step undone" [$gate getName] \
        [expr {$step + 1}] [llength $registers] $next_end_hold $next_end_setup $next_data_hold $next_latest]
      $clock_pin disconnect
      $clock_pin connect $above
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $below
      incr delay_index -1
      estimate_parasitics -placement
      break
    }
    incr step
    lassign [list $next_end_hold $next_end_setup $next_data_hold $next_latest] end_hold end_setup data_hold latest
  }
  if {$step} {
    incr delayed_gates
  }
}
close $cluster_report
puts "Late clusters: $delayed_gates gates, $delay_index clock buffers"

write_db $::env(STAGE_OUTPUT)
