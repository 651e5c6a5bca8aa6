# Abstract of the routed block for the chip's layout

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Over the block the chip has only its grid on M8 and M9, so each layer that the block uses is
# blocked over the whole die rather than around the block's own shapes.
set lef $::env(STAGE_OUTPUT)
write_abstract_lef -bloat_occupied_layers $lef

# Abstract read back
set size {}
set pins {}
set obstructions {}
set file [open $lef]
set group ""
foreach line [split [read $file] \n] {
  set words [string map {; ""} [string trim $line]]
  switch -glob -- $words {
    "SIZE *" { set size [list [lindex $words 1] [lindex $words 3]] }
    "PIN *" { set group pin; set name [lindex $words 1]; dict set pins $name {use SIGNAL shapes {}} }
    "OBS" { set group obstruction }
    "USE *" { if {$group eq "pin"} { dict set pins $name use [lindex $words 1] } }
    "LAYER *" { set layer [lindex $words 1] }
    "RECT *" {
      set rect [lmap value [lrange $words 1 4] { expr {round($value * $dbu)} }]
      if {$group eq "pin"} {
        dict with pins $name { lappend shapes [list $layer {*}$rect] }
      } elseif {$group eq "obstruction"} {
        dict lappend obstructions $layer $rect
      }
    }
    "END *" { if {$group eq "pin" && [lindex $words 1] eq $name} { set group "" } }
  }
}
close $file

# Abstract against the database
set failures {}
set die [$block getDieArea]
set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set die_size [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
if {[lmap value $size { expr {round($value * $dbu)} }] ne [lmap value $die_size { expr {round($value * $dbu)} }]} {
  lappend failures "size $size, die $die_size"
}

proc box_shape {box} {
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    lappend failures "pin $name missing"
    continue
  }
  set expected {}
  if {[$bterm getSigType] in {POWER GROUND}} {
    # Supply pins are the straps on M7, where the chip's M8 straps land.
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          lappend expected [box_shape $box]
        }
      }
    }
    if {![llength $expected]} {
      lappend failures "$name has no M7 strap"
    }
  } else {
    incr signal_pins
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend expected [box_shape $box]
      }
    }
  }
  set written [dict get $pins $name shapes]
  if {[lsort $written] ne [lsort $expected]} {
    lappend failures "pin $name: [llength $written] shapes written, [llength $expected] in the database"
  }
  dict unset pins $name
}
foreach name [dict keys $pins] {
  lappend failures "pin $name is not a port of the block"
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $obstructions $layer] || $die_rect ni [dict get $obstructions $layer]} {
    lappend failures "no obstruction over the die on $layer"
  }
}
foreach layer {M8 M9} {
  if {[dict exists $obstructions $layer]} {
    lappend failures "obstruction on $layer, where the chip's grid runs"
  }
}

puts "Abstract: $size um, $signal_pins signal pins, obstructions on [lsort [dict keys $obstructions]]"
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  file rename -force $lef $lef.failed
  exit 1
}
