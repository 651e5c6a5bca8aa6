# Scan chains stitched again once the clock tree stands, in the order of the clock leaves

set ::clock_tree_built 1
source flow/corners.tcl
source flow/clock_root.tcl
estimate_parasitics -placement

proc is_scan_flop {inst} {
  regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

# Net on a flop's QN, made if the output is unused
proc qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc bterm_location {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chain ends as the placement stage left them
# The head of a chain is the net, behind the scan_in port's buffers, that drives its first SI pin.
# The tail is the input of the scan_out port's buffer.
set chains [expr {$::env(SCAN_CHAINS)}]
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan ports for chain $chain"
  }
  set net [$scan_in getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set si [lsearch -inline -all -exact [lmap iterm $loads { [$iterm getMTerm] getName }] SI]
    if {[llength $si]} break
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      error "scan_in\[$chain\] reaches no SI pin through buffers"
    }
    set net [output_net [[lindex $loads 0] getInst]]
  }
  lappend heads $net
  set driver [driver_of [$scan_out getNet]]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    error "scan_out\[$chain\] has no port buffer"
  }
  lappend tails [[$driver getInst] findITerm A]
}

# Scan flops, their leaves and clock arrivals
# A flop's leaf is the net on its clock pin. A leaf's arrival is the mean early arrival of the
# rising edge at its flops' clock pins at FF, where the scan hops' hold binds.
set leaves {}
set leaf_clock {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set leaf [[$inst findITerm CLK] getNet]
  dict lappend leaves $leaf $inst
  if {![dict exists $leaf_clock $leaf]} {
    dict set leaf_clock $leaf [clock_root $leaf]
  }
}
set leaf_arrival {}
set leaf_centre {}
dict for {leaf flops} $leaves {
  set sum 0.0
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    set sum [expr {$sum + [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]}]
    lassign [location $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $flops]
  dict set leaf_arrival $leaf [expr {$sum / $count}]
  dict set leaf_centre $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Flops of each clock, leaf by leaf from west to east by the leaves' centres
proc flops_by_leaf {clock} {
  global leaves leaf_clock leaf_centre
  set order {}
  dict for {leaf flops} $leaves {
    if {[dict get $leaf_clock $leaf] eq $clock} {
      lappend order [list $leaf [lindex [dict get $leaf_centre $leaf] 0]]
    }
  }
  set list {}
  foreach entry [lsort -integer -index 1 $order] {
    foreach inst [dict get $leaves [lindex $entry 0]] {
      lappend list $inst
    }
  }
  return $list
}

# Order of one chain's flops
# A QN to SI hop has no logic to absorb skew, so the flops of one leaf follow each other, and a hop
# between two leaves should launch on the later leaf. The leaves are taken latest first: of those
# within SCAN_LEAF_WINDOW of the latest one left, the one nearest to the last flop comes next, so
# a hop captures at most that much later than it launches. Within a leaf, each flop is followed by
# the nearest one left.
proc chain_order {flops start} {
  global leaf_arrival
  set parts {}
  foreach inst $flops {
    dict lappend parts [[$inst findITerm CLK] getNet] $inst
  }
  set order {}
  set here $start
  while {[dict size $parts]} {
    set latest -1e9
    dict for {leaf members} $parts {
      set latest [expr {max($latest, [dict get $leaf_arrival $leaf])}]
    }
    set next ""
    set next_distance 0
    dict for {leaf members} $parts {
      if {[dict get $leaf_arrival $leaf] < $latest - $::env(SCAN_LEAF_WINDOW)} continue
      foreach inst $members {
        set d [distance $here [location $inst]]
        if {$next eq "" || $d < $next_distance} {
          set next $leaf
          set next_distance $d
        }
      }
    }
    set members [dict get $parts $next]
    dict unset parts $next
    while {[llength $members]} {
      set best 0
      set best_distance -1
      set index 0
      foreach inst $members {
        set d [distance $here [location $inst]]
        if {$best_distance < 0 || $d < $best_distance} {
          set best $index
          set best_distance $d
        }
        incr index
      }
      set inst [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order $inst
      set here [location $inst]
    }
  }
  return $order
}

# Chains
# The clk flops are cut into equal parts in the order of their leaves, one a chain, and the
# cfg_clk flops likewise, as the placement stage did by location.
set clk_chains [expr {$chains - $::env(SCAN_CFG_CHAINS)}]
set groups {}
foreach {clock count} [list clk $clk_chains cfg_clk $::env(SCAN_CFG_CHAINS)] {
  set flops [flops_by_leaf $clock]
  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    lappend groups [lrange $flops [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
  }
}
set new_chains {}
set chain 0
foreach flops $groups {
  set start [bterm_location [$block findBTerm "scan_in\[$chain\]"]]
  set order [chain_order $flops $start]
  # The crossing check fails a chain whose last flop is a synchronizer's first stage, because
  # scan_out would then show a value that may be metastable. Such a flop moves back one place.
  set position [expr {[llength $order] - 1}]
  while {$position > 0 && [string match $::env(SYNC_FIRST_PATTERN) [[lindex $order $position] getName]]} {
    incr position -1
  }
  if {$position == 0} {
    error "every flop of chain $chain is a synchronizer's first stage"
  }
  lappend new_chains [concat [lreplace $order $position $position] [list [lindex $order $position]]]
  incr chain
}

# Stitch
# Every SI pin leaves its old net first, then each chain is joined from its head to its tail.
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    [$inst findITerm SI] disconnect
  }
}
set report [open $::env(REPORTS_DIR)/6_2_scan_chains.rpt w]
# A leaf hop joins two leaves. It is late when its capture leaf's mean arrival at FF lies after
# its launch leaf's, and the largest such difference is given in ps.
puts $report [format "%5s %-8s %6s %6s %9s %9s %9s %9s  %s" chain clock flops leaves leaf_hops late_hops \
  latest_ps hops_um "first last"]
set chain 0
foreach flops $new_chains {
  set previous [lindex $heads $chain]
  set previous_inst ""
  set hops 0
  set late_hops 0
  set latest -1e9
  set length 0
  set leaf_set {}
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set leaf [[$inst findITerm CLK] getNet]
    dict set leaf_set $leaf 1
    if {$previous_inst ne ""} {
      set length [expr {$length + [distance [location $previous_inst] [location $inst]]}]
      set previous_leaf [[$previous_inst findITerm CLK] getNet]
      if {$previous_leaf ne $leaf} {
        incr hops
        set later [expr {[dict get $leaf_arrival $leaf] - [dict get $leaf_arrival $previous_leaf]}]
        set latest [expr {max($latest, $later)}]
        if {$later > 0} {
          incr late_hops
        }
      }
    }
    set previous [qn_net $inst]
    set previous_inst $inst
  }
  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect $previous
  set clock [expr {$chain < $clk_chains ? "clk" : "cfg_clk"}]
  puts $report [format "%5d %-8s %6d %6d %9d %9d %9.1f %9.0f  %s %s" $chain $clock [llength $flops] \
    [dict size $leaf_set] $hops $late_hops $latest [expr {$length / double($dbu)}] [[lindex $flops 0] getName] \
    [[lindex $flops end] getName]]
  incr chain
}
close $report

# Buffers that the placement repair put on old hops and that now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    set net [output_net $inst]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    if {[llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set again 1
  }
}
puts "Scan restitch: $removed buffers of old hops removed"
puts "Scan chains: [llength $new_chains], [join [lmap flops $new_chains { llength $flops }] { }] flops"

write_db $::env(STAGE_OUTPUT)
