# Scan flop swap: every flop becomes its scan equivalent

source flow/load.tcl

# ASAP7 scan flops have QN only, like the flops that synthesis maps to, so the data polarity
# is unchanged. Their scan inputs are tied to a chain after placement.
set scan_twins {
  {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} SDFHx
  {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} SDFLx
}

proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "no master $name"
}

# Scan enable net
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "the netlist has no scan_en port"
}

# Swap
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set twin ""
  foreach {pattern prefix} $scan_twins {
    if {[regexp $pattern $cell -> drive vt]} {
      set twin "$prefix${drive}_ASAP7_75t_$vt"
    }
  }
  if {$twin eq ""} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $cell]} {
      lappend others "[$inst getName] ($cell)"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [find_master $twin] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
if {[llength $others]} {
  error "flops without a scan equivalent: [join [lrange $others 0 9] {, }]"
}

# Clock gate test enables
# Synthesis ties the test enable of the gates that it infers low. Each one is moved to scan_en, so
# that shift clocks every flop, and a tie cell left without loads goes.
set test_enables 0
set old_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_en} continue
  if {$net ne "NULL"} {
    lappend old_nets $net
  }
  $test_enable disconnect
  $test_enable connect $scan_en
  incr test_enables
}
set ties 0
foreach net [lsort -unique $old_nets] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
      incr ties
    }
    odb::dbNet_destroy $net
  }
}
global_connect
puts "Scan swap: $swapped flops, $test_enables clock gate test enables on scan_en, $ties tie cells removed"

set report [open $::env(REPORTS_DIR)/4_scan.rpt w]
puts $report "scan flops $swapped"
puts $report "clock gate test enables $test_enables"
close $report

write_db $::env(STAGE_OUTPUT)
