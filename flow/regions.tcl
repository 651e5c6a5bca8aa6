# Floorplan regions, found from the macros: the north band above the tallest bank, and the west and
# east channels between the first two and the last two bank columns, below the band. A region is
# {name xlow ylow xhigh yhigh} in database units.
proc floorplan_regions {block} {
  set banks {}
  set band_bottom 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $::env(BANK_PATTERN) [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend banks [$box xMin] [$box xMax]
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
  set columns [lsort -integer [dict keys $banks]]
  if {[llength $columns] != 4} {
    error "found [llength $columns] bank columns, expected 4"
  }
  set column_east [lmap x $columns { lindex [lsort -integer [dict get $banks $x]] end }]
  set core [$block getCoreArea]
  list \
    [list north_band [$core xMin] $band_bottom [$core xMax] [$core yMax]] \
    [list west_channel [lindex $column_east 0] [$core yMin] [lindex $columns 1] $band_bottom] \
    [list east_channel [lindex $column_east 2] [$core yMin] [lindex $columns 3] $band_bottom]
}
