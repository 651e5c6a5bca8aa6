# Scan chains traced from the layout, for the shift simulation

set failures 0
proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

# Design
set input $::env(STAGE_INPUT)
if {![file exists $input]} {
  error "no layout $input"
}
if {[file extension $input] eq ".def"} {
  set lefs $::env(CELL_LEFS)
  if {[info exists ::env(CLOCK_TREE_LEF)]} {
    lappend lefs {*}$::env(CLOCK_TREE_LEF)
  }
  read_lef $::env(TECH_LEF)
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}
set block [ord::get_db_block]

# Chains
# Each chain is followed backwards from its scan_out port, where every net has one driver. A
# scan flop drives the chain from QN, so it inverts, and repair may have put buffers and
# inverters between two flops.
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

set chains [expr {$::env(SCAN_CHAINS)}]
set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_out\[*\]}]]
if {$ports != $chains} {
  fail "$ports scan_out ports for $chains chains"
}
set lengths {}
set parities {}
set chained 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
    fail "scan_out\[$chain\] is missing or unconnected"
    lappend lengths 0
    lappend parities 0
    continue
  }
  set net [$scan_out getNet]
  set flops 0
  set inversions 0
  set start ""
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      fail "chain $chain: net [$net getName] has no driver"
      break
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      set start $object
      break
    }
    set inst [$object getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$object getMTerm] getName]
    if {[regexp {^SDF[HL]x} $cell] && $pin eq "QN"} {
      incr flops
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      fail "chain $chain: [$inst getName] ($cell/$pin) drives the chain"
      break
    }
    if {$net eq "NULL"} {
      fail "chain $chain: [$inst getName] has an open scan input"
      break
    }
  }
  if {$start ne "" && $start ne "scan_in\[$chain\]"} {
    fail "chain $chain starts at $start"
  }
  if {$flops == 0} {
    fail "chain $chain holds no flop"
  }
  lappend lengths $flops
  lappend parities [expr {$inversions % 2}]
  incr chained $flops
}

# Every scan flop on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  fail "$chained flops on chains, $scan_flops scan flops in the layout"
}

# Flow report
# The lengths that the stitch step wrote must be those traced here. The placement stitches the
# chains first, and they are stitched again once the clock tree stands.
if {[string match *5_place* [file tail $input]]} {
  set report $::env(REPORTS_DIR)/5_scan_chains.rpt
} else {
  set report $::env(REPORTS_DIR)/6_2_scan_chains.rpt
}
if {![file exists $report]} {
  fail "no chain report $report"
} else {
  set channel [open $report]
  gets $channel
  set rows 0
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(\d+)\s+\S+\s+(\d+)\s} $line -> chain count]} {
      fail "unparsed line in $report: $line"
      continue
    }
    incr rows
    if {$chain >= $chains} {
      fail "$report lists chain $chain, beyond the $chains traced"
    } elseif {[lindex $lengths $chain] != $count} {
      fail "chain $chain: report gives $count flops, the layout [lindex $lengths $chain]"
    }
  }
  close $channel
  if {$rows != $chains} {
    fail "$report lists $rows chains"
  }
}

# Bench parameters and netlist
set output $::env(SCAN_DIR)
file mkdir $output
set channel [open $output/scan_chains.svh w]
puts $channel "// Written by scripts/scan_shift_sim.tcl from $input"
puts $channel "localparam int CHAINS = $chains;"
puts $channel "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $channel "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $parities {, }]};"
close $channel

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP|FILLERxp)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output/scan_netlist.v

puts "chains: [join $lengths { }] flops, inverting: [join $parities {}]"
if {$failures} {
  puts "scan_trace: $failures failures"
  exit 1
}
puts "scan_trace: pass"
