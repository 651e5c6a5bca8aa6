# Pin placement from the pin order file

# Rows of the pin order file as {edge layer first pitch names}, buses expanded
proc read_pin_order {path} {
  set channel [open $path]
  set rows {}
  set seen {}
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    set text [string trim [regsub {#.*} $line {}]]
    if {$text eq ""} continue
    if {![string is space [string index $line 0]]} {
      if {[llength $text] != 4 || [lindex $text 0] ni {west east north south}
          || ![string is double [lindex $text 2]] || ![string is double [lindex $text 3]]} {
        error "$path:$number: expected 'edge layer first pitch', found '$text'"
      }
      lappend rows [concat $text [list {}]]
      continue
    }
    if {![llength $rows]} {
      error "$path:$number: ports before the first row"
    }
    set row [lindex $rows end]
    set names [lindex $row 4]
    foreach word $text {
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
          lappend names "$base\[$bit\]"
        }
      } elseif {[regexp {^\w+(\[\d+\])?$} $word]} {
        lappend names $word
      } else {
        error "$path:$number: '$word' is not a port or a bus range"
      }
    }
    lset rows end 4 $names
  }
  close $channel
  foreach row $rows {
    foreach name [lindex $row 4] {
      if {[dict exists $seen $name]} {
        error "$path: $name is listed twice"
      }
      dict set seen $name 1
    }
  }
  return $rows
}

# One row of pins along an edge, from a start coordinate at a fixed pitch (um, die coordinates)
proc place_pin_row {names layer edge start pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set position $start
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "the pin order lists $name, which is not a port"
    }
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
