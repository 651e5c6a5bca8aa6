# SLVT share of the standard cells in the layout

set limit 28.0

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

# Count
# Taps, fill and decap cells hold no logic and would dilute the share, so they are left out,
# and macros are counted apart. A cell whose name gives no threshold stops the check.
set counts [dict create R 0 L 0 SL 0]
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavor]} {
    lappend unknown "[$inst getName] ($cell)"
    continue
  }
  dict incr counts $flavor
}
if {[llength $unknown]} {
  puts "FAIL: [llength $unknown] cells of no known threshold, such as [join [lrange $unknown 0 4] {, }]"
  exit 1
}

set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
  puts "FAIL: no standard cells in $input"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d; %d physical cells and %d macros not counted" \
  $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] $physical $macros]
puts [format "SLVT share %.2f%% (limit %.0f%%)" $share $limit]
if {$share > $limit} {
  puts "slvt_share: fail"
  exit 1
}
puts "slvt_share: pass"
