# Chained ports at the same offset and layer on opposite edges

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
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set misses 0
proc miss {text} {
  global misses
  if {$misses < 40} {
    puts "FAIL: $text"
  }
  incr misses
}

# Pin shapes
# A port is taken as one placed box on one layer that touches an edge of the die.
proc pin_of {bterm} {
  global die
  set boxes {}
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] in {NONE UNPLACED}} continue
    foreach box [$pin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    return [list "" "[llength $boxes] placed shapes"]
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set edges {}
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  if {[llength $edges] != 1} {
    return [list "" "edges {$edges}"]
  }
  set edge [lindex $edges 0]
  if {$edge in {west east}} {
    set offset [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
    set width [expr {[$box yMax] - [$box yMin]}]
  } else {
    set offset [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
    set width [expr {[$box xMax] - [$box xMin]}]
  }
  return [list [list $edge $offset $layer $width] ""]
}

# Pairs
# sb_in_valid pairs with sb_out_valid, cfg_in_addr[3] with cfg_out_addr[3], and so on. The in
# port stands on the west edge and its partner on the east edge.
set pairs 0
set partners {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match *_out_* $name]} {
    dict set partners $name 0
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match *_in_* $name]} continue
  if {![regexp {^(sb|cfg)_in_(.*)$} $name -> prefix rest]} {
    miss "$name is a chained name outside the sb_ and cfg_ ports"
    continue
  }
  set partner_name ${prefix}_out_$rest
  set partner [$block findBTerm $partner_name]
  if {$partner eq "NULL"} {
    miss "$name has no partner $partner_name"
    continue
  }
  dict set partners $partner_name 1
  lassign [pin_of $bterm] west problem
  if {$west eq ""} {
    miss "$name: $problem"
    continue
  }
  lassign [pin_of $partner] east problem
  if {$east eq ""} {
    miss "$partner_name: $problem"
    continue
  }
  lassign $west west_edge west_offset west_layer west_width
  lassign $east east_edge east_offset east_layer east_width
  if {$west_edge ne "west"} {
    miss "$name is on the $west_edge edge"
  }
  if {$east_edge ne "east"} {
    miss "$partner_name is on the $east_edge edge"
  }
  if {$west_offset != $east_offset} {
    miss [format "%s at %.3f um, %s at %.3f um" $name [expr {$west_offset / double($dbu)}] \
      $partner_name [expr {$east_offset / double($dbu)}]]
  }
  if {$west_layer ne $east_layer} {
    miss "$name on $west_layer, $partner_name on $east_layer"
  }
  if {$west_width != $east_width} {
    miss "$name and $partner_name differ in width"
  }
  incr pairs
}
dict for {name found} $partners {
  if {!$found && [regexp {^(sb|cfg)_out_} $name]} {
    miss "$name has no partner on the west edge"
  }
}
if {$pairs == 0} {
  miss "no chained ports in $input"
}

puts "chained pairs: $pairs"
if {$misses} {
  puts "pin_check: $misses misses"
  exit 1
}
puts "pin_check: pass"
