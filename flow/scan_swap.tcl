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
global_connect
puts "Scan swap: $swapped flops"

set report [open $::env(REPORTS_DIR)/4_scan.rpt w]
puts $report "scan flops $swapped"
close $report

write_db $::env(STAGE_OUTPUT)
