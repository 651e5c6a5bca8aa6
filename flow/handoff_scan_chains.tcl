# Scan chain order of the routed netlist, for the hand-off

set failures 0
proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

# Instance names as the netlist spells them, without the database's escapes
proc name {inst} {
  regsub -all {\\(.)} [$inst getName] {\1}
}

# Netlist
set netlist $::env(STAGE_INPUT)
if {![file exists $netlist]} {
  error "no netlist $netlist"
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(CLOCK_TREE_LEF)] {
  read_lef $lef
}
# No timing library is read, so each master would warn that it has none.
suppress_message ORD 2011
read_verilog $netlist
link_design $::env(DESIGN_TOP)
set block [ord::get_db_block]

# Drivers of a net, input ports by name and output pins
proc drivers_of {net} {
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list pin $iterm]
    }
  }
  return $drivers
}

# Clock port behind a clock net, through buffers, inverters and clock gates
proc clock_of {net} {
  global clock_of_net
  if {$net eq "NULL"} {
    error "its clock pin is open"
  }
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set drivers [drivers_of $net]
  if {[llength $drivers] != 1} {
    error "clock net [$net getName] has [llength $drivers] drivers"
  }
  lassign [lindex $drivers 0] kind object
  if {$kind eq "port"} {
    set clock $object
  } else {
    set inst [$object getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      set input A
    } elseif {[regexp {^ICG} $cell]} {
      set input CLK
    } else {
      error "[name $inst] ($cell) drives clock net [$net getName]"
    }
    set clock [clock_of [[$inst findITerm $input] getNet]]
  }
  set clock_of_net($net) $clock
  return $clock
}

# Chains
# Each chain is walked back from its scan_out port, so its flops come out last first. A scan flop
# passes QN on to the next SI, so it inverts, and repair may have put buffers and inverters
# between two flops.
set chains [expr {$::env(SCAN_CHAINS)}]
set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_out\[*\]}]]
if {$ports != $chains} {
  fail "$ports scan_out ports for $chains chains"
}

array set chain_of {}
set chain_flops {}
set chain_inverts {}
set chain_clocks {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops {}
  set inversions 0
  set start ""
  set net NULL
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
    fail "scan_out\[$chain\] is missing or unconnected"
  } else {
    set net [$scan_out getNet]
  }
  set seen {}
  while {$net ne "NULL"} {
    if {[dict exists $seen $net]} {
      fail "chain $chain: loops at net [$net getName]"
      break
    }
    dict set seen $net 1
    set drivers [drivers_of $net]
    if {[llength $drivers] == 0} {
      fail "chain $chain: net [$net getName] has no driver"
      break
    }
    if {[llength $drivers] > 1} {
      fail "chain $chain: net [$net getName] has [llength $drivers] drivers"
      break
    }
    lassign [lindex $drivers 0] kind object
    if {$kind eq "port"} {
      set start $object
      break
    }
    set inst [$object getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$object getMTerm] getName]
    if {[regexp {^SDF[HL]x} $cell] && $pin eq "QN"} {
      lappend flops $inst
      incr inversions
      set input SI
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set input A
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
      incr inversions
      set input A
    } else {
      fail "chain $chain: [name $inst] ($cell pin $pin) drives the chain"
      break
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain: [name $inst] has an open $input"
    }
  }
  if {$start ne "" && $start ne "scan_in\[$chain\]"} {
    fail "chain $chain starts at $start, not at scan_in\[$chain\]"
  }
  if {[llength $flops] == 0} {
    fail "chain $chain holds no flop"
  }
  set flops [lreverse $flops]

  # Membership
  set shared {}
  foreach inst $flops {
    if {[info exists chain_of($inst)]} {
      dict lappend shared $chain_of($inst) $inst
    } else {
      set chain_of($inst) $chain
    }
  }
  dict for {other insts} $shared {
    fail "[llength $insts] flops are on chains $other and $chain, [name [lindex $insts 0]] among them"
  }

  # Clock
  # The first flop of each clock is kept to name it when a chain has two.
  set clocks {}
  foreach inst $flops {
    if {[catch {clock_of [[$inst findITerm CLK] getNet]} clock]} {
      fail "chain $chain: no clock port found for [name $inst], $clock"
      set clocks {}
      break
    }
    if {![dict exists $clocks $clock]} {
      dict set clocks $clock [name $inst]
    }
  }
  if {[dict size $clocks] > 1} {
    fail "chain $chain has flops on more than one clock:\
      [join [lmap {clock inst} $clocks { string cat "$clock ($inst)" }] {, }]"
  }

  lappend chain_flops $flops
  lappend chain_inverts [expr {$inversions % 2}]
  lappend chain_clocks [lindex [dict keys $clocks] 0]
}

# Every scan flop on a chain
set scan_flops 0
set unchained {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![info exists chain_of($inst)]} {
      lappend unchained $inst
    }
  }
}
if {[llength $unchained]} {
  fail "[llength $unchained] of $scan_flops scan flops on no chain, [name [lindex $unchained 0]] among them"
}

puts "chains: [join [lmap flops $chain_flops { llength $flops }] { }] flops,\
  inverting: [join $chain_inverts {}], clocks: [join $chain_clocks { }]"
if {$failures} {
  puts "scan_chains: $failures failures, no file written"
  exit 1
}

# Chain file
set output $::env(STAGE_OUTPUT)
set channel [open $output w]
puts $channel "# Written by flow/handoff_scan_chains.tcl from $netlist"
puts $channel "# Each chain is a line \"chain N in SCAN_IN out SCAN_OUT clock CLOCK length FLOPS inverting yes|no\""
puts $channel "# and then its flops from scan_in to scan_out, one a line, named as in the netlist without the escape."
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $chain_flops $chain]
  set inverting [expr {[lindex $chain_inverts $chain] ? "yes" : "no"}]
  puts $channel "chain $chain in scan_in\[$chain\] out scan_out\[$chain\] clock [lindex $chain_clocks $chain]\
    length [llength $flops] inverting $inverting"
  foreach inst $flops {
    puts $channel [name $inst]
  }
}
close $channel
puts "scan_chains: pass, $scan_flops scan flops on $chains chains, wrote $output"
