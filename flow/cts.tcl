# Clock tree, timing repair at both corners and legalization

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
# Nets of the tree that reach no register or SRAM are the trunk and its branches. They get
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

# Port budgets after the tree
# The SDC places the port budgets at the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 6_cts_tree

# Repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
pad_hold $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 6_cts

write_db $::env(STAGE_OUTPUT)
