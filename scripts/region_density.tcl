# Cell density by floorplan region of a placed or routed layout
#
# The regions are found from the macros (flow/regions.tcl): the south band holds the four bank
# columns, with the west channel between the first two and the east channel between the last two;
# the north band is everything above the tallest bank. A region's rows are the row sites inside it, which stop a halo
# short of every macro; its cells are the standard cells (taps, fillers and decaps apart) whose
# centre lies inside it. Density is cell area over row area. The scan ports' buffers and the
# pin rows' cells count where they stand.
#
# STAGE_INPUT names the database (.odb) or DEF; REGION_REPORT, if set, receives the table.

source flow/pins.tcl
if {[file extension $::env(STAGE_INPUT)] eq ".def"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(CLOCK_TREE_LEF)] {
    read_lef $lef
  }
  read_def $::env(STAGE_INPUT)
} else {
  read_db $::env(STAGE_INPUT)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Regions
source flow/regions.tcl
set regions [floorplan_regions $block]
lassign [lindex $regions 0] - - band_bottom
set west_box [lrange [lindex $regions 1] 1 end]
set east_box [lrange [lindex $regions 2] 1 end]

proc region_of {x y} {
  global regions
  foreach region $regions {
    lassign $region name xlow ylow xhigh yhigh
    if {$x >= $xlow && $x < $xhigh && $y >= $ylow && $y < $yhigh} {
      return $name
    }
  }
  return other
}

# Row area
foreach region [concat [lmap r $regions { lindex $r 0 }] other] {
  dict set rows $region 0.0
  dict set cells $region 0.0
  dict set counts $region 0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # Each site counts in the region of its centre, since rows may cross region edges.
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
    set region [region_of [expr {$x + $site_width / 2}] $y]
    dict set rows $region [expr {[dict get $rows $region] + $site_width * [$box dy]}]
  }
}

# Cell area
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} continue
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match DECAP* $name] || [string match FILLER* $name]} continue
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set cells $region [expr {[dict get $cells $region] + [$master getWidth] * double([$master getHeight])}]
  dict incr counts $region
}

set lines [list [format "%-14s %8s %12s %12s %8s" region cells cell_um2 rows_um2 density]]
set total_cells 0.0
set total_rows 0.0
foreach region [dict keys $rows] {
  set cell_area [expr {[dict get $cells $region] / $dbu / $dbu}]
  set row_area [expr {[dict get $rows $region] / $dbu / $dbu}]
  set total_cells [expr {$total_cells + $cell_area}]
  set total_rows [expr {$total_rows + $row_area}]
  lappend lines [format "%-14s %8d %12.1f %12.1f %7.1f%%" $region [dict get $counts $region] $cell_area $row_area \
    [expr {$row_area > 0 ? 100 * $cell_area / $row_area : 0}]]
}
lappend lines [format "%-14s %8s %12.1f %12.1f %7.1f%%" all "" $total_cells $total_rows [expr {100 * $total_cells / $total_rows}]]
lappend lines [format "band bottom %.3f um; west channel %.3f-%.3f um, east channel %.3f-%.3f um" \
  [expr {$band_bottom / $dbu}] [expr {[lindex $west_box 0] / $dbu}] [expr {[lindex $west_box 2] / $dbu}] \
  [expr {[lindex $east_box 0] / $dbu}] [expr {[lindex $east_box 2] / $dbu}]]
foreach line $lines {
  puts $line
}
if {[info exists ::env(REGION_REPORT)]} {
  set channel [open $::env(REGION_REPORT) w]
  puts $channel [join $lines \n]
  close $channel
}
