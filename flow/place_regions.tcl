# Placement guides of a level: PLACE_GUIDES lists pairs of an instance pattern and a floorplan
# region (flow/regions.tcl). After the first global placement, each matching standard cell that
# lies outside its region is moved into it, to its mirror image across the core's centre line,
# held within the region, and the incremental placement that follows starts from there. The
# placer closes any region that holds cells to all other
# cells, and the netlist names only the registers of a unit, so a fence would shut the unit's
# logic out of its own channel; the guides move the registers and let the logic follow. Empty for
# a level without guides.
source flow/regions.tcl

proc place_guides {block guides} {
  if {[llength $guides] % 2} {
    error "PLACE_GUIDES must hold pairs of a pattern and a region: $guides"
  }
  set regions {}
  foreach region [floorplan_regions $block] {
    dict set regions [lindex $region 0] [lrange $region 1 end]
  }
  set core [$block getCoreArea]
  set centre_sum [expr {[$core xMin] + [$core xMax]}]
  foreach {pattern name} $guides {
    if {![dict exists $regions $name]} {
      error "PLACE_GUIDES names region $name, which is none of [dict keys $regions]"
    }
    lassign [dict get $regions $name] xlow ylow xhigh yhigh
    set members 0
    set moved 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
      incr members
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x >= $xlow && $x < $xhigh && $y >= $ylow && $y < $yhigh} continue
      if {$x < $xlow || $x >= $xhigh} {
        set x [expr {$centre_sum - $x}]
      }
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set x [expr {min(max($x, $xlow + $width), $xhigh - $width)}]
      set y [expr {min(max($y, $ylow + $height), $yhigh - $height)}]
      $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
      $inst setPlacementStatus PLACED
      incr moved
    }
    if {$members == 0} {
      error "PLACE_GUIDES pattern $pattern matches no cell"
    }
    puts [format "Guide %s: %d of %d cells moved into %s (%.3f %.3f %.3f %.3f um)" $pattern $moved $members $name \
      [expr {$xlow / 1000.0}] [expr {$ylow / 1000.0}] [expr {$xhigh / 1000.0}] [expr {$yhigh / 1000.0}]]
  }
}
