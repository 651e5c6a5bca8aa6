# Scan chains stitched by location, after the first global placement

source flow/clock_root.tcl

# Order flops up the west half of a strip and down its east half, so that a chain starts and
# ends near the south edge where its pins are.
proc order_up_and_down {flops} {
  set placed [lmap inst $flops { concat $inst [$inst getLocation] }]
  set by_x [lsort -integer -index 1 $placed]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  lmap entry [concat $up $down] { lindex $entry 0 }
}

# Net on a flop's QN, made if the output is unused
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
}
if {[lsort [dict keys $domains]] ne {cfg_clk clk}} {
  error "scan flops on clocks [dict keys $domains], expected clk and cfg_clk"
}

# Chains
# The clk flops are cut into strips by x, one a chain, from west to east like the pins.
set clk_chains [expr {$::env(SCAN_CHAINS) - $::env(SCAN_CFG_CHAINS)}]
set clk_flops [lsort -integer -index 1 [lmap inst [dict get $domains clk] { concat $inst [$inst getLocation] }]]
set chains {}
set count [llength $clk_flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  lappend chains [order_up_and_down [lmap entry [lrange $clk_flops $first $last] { lindex $entry 0 }]]
}
set cfg_flops [dict get $domains cfg_clk]
set count [llength $cfg_flops]
for {set chain 0} {$chain < $::env(SCAN_CFG_CHAINS)} {incr chain} {
  set first [expr {$chain * $count / $::env(SCAN_CFG_CHAINS)}]
  set last [expr {($chain + 1) * $count / $::env(SCAN_CFG_CHAINS) - 1}]
  lappend chains [order_up_and_down [lrange $cfg_flops $first $last]]
}

# Synchronizer first stages
# The crossing check fails a chain whose last flop is a synchronizer's first stage, because
# scan_out would then show a value that may be metastable. Such a flop is moved back one place.
set chains [lmap flops $chains {
  set position [expr {[llength $flops] - 1}]
  while {$position > 0 && [string match $::env(SYNC_FIRST_PATTERN) [[lindex $flops $position] getName]]} {
    incr position -1
  }
  if {$position == 0} {
    error "every flop of a chain is a synchronizer's first stage"
  }
  concat [lreplace $flops $position $position] [list [lindex $flops $position]]
}]

# Stitch
set report [open $::env(REPORTS_DIR)/5_scan_chains.rpt w]
puts $report "chain clock flops first last"
set chain 0
foreach flops $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan ports for chain $chain"
  }
  set previous [$scan_in getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties scan_out low, so its tie cells go before the port takes the chain's end.
  set old [$scan_out getNet]
  $scan_out disconnect
  foreach iterm [$old getITerms] {
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1} {
      odb::dbInst_destroy $driver
    }
  }
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  $scan_out connect $previous

  set clock [expr {$chain < $clk_chains ? "clk" : "cfg_clk"}]
  puts $report [format "%2d %-8s %5d %s %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chain
}
close $report
puts "Scan chains: [llength $chains], [join [lmap flops $chains { llength $flops }] { }] flops"
