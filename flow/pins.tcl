# Pin placement helpers

# Ports matching a pattern, buses in bit order
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        set base $name
        set bit -1
      }
      lappend found [list $base $bit $name]
    }
  }
  return [lmap entry [lsort -index 0 [lsort -integer -index 1 $found]] { lindex $entry 2 }]
}

# One row of pins along an edge, from a start coordinate at a fixed pitch (um, die coordinates)
proc place_pin_row {names layer edge start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
      south { set location [list $position 0] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}
