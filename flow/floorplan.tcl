# Floorplan: outline, macros, rows with taps, and pins

source flow/pins.tcl

# Views and netlist
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Round to a grid, down, up or to the nearest step
proc snap {value grid {mode nearest}} {
  switch $mode {
    down    { set steps [expr {floor($value / $grid + 1e-9)}] }
    up      { set steps [expr {ceil($value / $grid - 1e-9)}] }
    nearest { set steps [expr {round($value / $grid)}] }
  }
  expr {$steps * $grid}
}

# Synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The floorplan check holds the placed core to this area, so it travels with the database.
odb::dbDoubleProperty_create $block synth_cell_area $cell_area
odb::dbDoubleProperty_create $block synth_macro_area $macro_area

# Outline
# The core and die were fixed at RTL freeze, from 58% utilization of the synthesized area. The
# margin above and below the core is twice the side margin, so the die keeps the 2:1 outline that
# abutment in the row relies on.
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin $::env(CORE_MARGIN)
set core_x $margin
set core_y [expr {$margin * $::env(CORE_ASPECT)}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_x}] [expr {$core_height + 2 * $core_y}]] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macros by role
set bank_list {}
set roles {}
foreach inst $macros {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {$cell eq "fakeram_256x64" && [string match $::env(PEAK_LIST_PATTERN) $name]} {
    dict lappend roles peak_list $inst
  } elseif {$cell eq "fakeram_256x64" && [string match $::env(BANK_PATTERN) $name]} {
    lappend bank_list $inst
  } elseif {$cell eq "fakeram_256x128" && [string match $::env(WINDOW_PATTERN) $name]} {
    dict lappend roles window $inst
  } elseif {$cell eq "fakeram_256x128" && [string match $::env(TWIDDLE_PATTERN) $name]} {
    dict lappend roles twiddle $inst
  } else {
    error "macro $name ($cell) has no place in the floorplan"
  }
}

# Bank numbers
# The indexes in a bank's name, such as g_half[1].g_bank[5], are digits of its number, each
# with as many values as the names show (here 8 x 1 + 5 = 13).
set digits {}
foreach inst $bank_list {
  set name [string map {\\ {}} [$inst getName]]
  lappend digits [string map {[ {} ] {}} [regexp -all -inline {\[\d+\]} $name]]
}
if {[llength [lsort -unique [lmap number $digits { llength $number }]]] != 1} {
  error "bank names carry different numbers of indexes"
}
set radix {}
for {set position 0} {$position < [llength [lindex $digits 0]]} {incr position} {
  lappend radix [llength [lsort -unique [lmap number $digits { lindex $number $position }]]]
}
set banks {}
foreach inst $bank_list number $digits {
  set index 0
  foreach digit $number base $radix {
    set index [expr {$index * $base + $digit}]
  }
  if {[dict exists $banks $index]} {
    error "banks [$inst getName] and [[dict get $banks $index] getName] both map to $index"
  }
  dict set banks $index $inst
}
if {[dict size $banks] != 16 || [lindex [lsort -integer [dict keys $banks]] end] != 15} {
  error "found banks [lsort -integer [dict keys $banks]], expected 0 to 15"
}
foreach role {peak_list window twiddle} {
  if {![dict exists $roles $role] || [llength [dict get $roles $role]] != 1} {
    error "expected exactly one $role macro"
  }
}

# Place a macro on the site grid, core coordinates in um
# The SRAM pins sit on the M4 tracks only when the macro's y origin is a whole number of M4
# pitches from the die's edge, so y is rounded up to a step that is whole in M4 pitches and
# in rows; else the router finds no access point for half of the pins.
proc place_on_grid {inst x y orientation} {
  global core_x core_y
  set pin_pitch $::env(MACRO_Y_PITCH)
  set die_y [expr {ceil(($core_y + $y) / $pin_pitch - 1e-6) * $pin_pitch}]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [expr {$core_x + $x}] $die_y]
  $inst setPlacementStatus FIRM
}

# Bank columns in the south band
# Bank bit 3 picks the half, bit 2 the column beside the half's channel and bits 1:0 the
# row from the south edge. The column west of each channel is mirrored so that its pins face
# east, and both columns face the lanes in the channel between them.
set bank_master [[lindex [dict values $banks] 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set centre [expr {$core_width / 2}]
# The two inner columns stand back to back at the centre line, one site apart at least, so that
# their own M4 shapes keep the spacing rule.
set column_x [list \
  0 \
  [expr {[snap [expr {$centre - $bank_width}] $site_width down] - $site_width}] \
  [snap $centre $site_width up] \
  [snap [expr {$core_width - $bank_width}] $site_width down]]
set row_y {0}
for {set row 1} {$row <= 4} {incr row} {
  lappend row_y [snap [expr {[lindex $row_y end] + $bank_height}] $::env(MACRO_Y_PITCH) up]
}
dict for {index inst} $banks {
  set column [expr {(($index >> 3) << 1) | (($index >> 2) & 1)}]
  set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
  place_on_grid $inst [lindex $column_x $column] [lindex $row_y [expr {$index & 3}]] $orientation
}
set bank_top [lindex $row_y end]

# Twiddle table on the centre line, on top of the two inner columns
set twiddle [dict get $roles twiddle]
set table_width [microns [[$twiddle getMaster] getWidth]]
set table_height [microns [[$twiddle getMaster] getHeight]]
set twiddle_x [snap [expr {$centre - $table_width / 2}] $site_width]
set twiddle_y $bank_top
place_on_grid $twiddle $twiddle_x $twiddle_y R0

# Window table near the west edge, pins east towards the apodizer
set window [dict get $roles window]
set band_height [expr {$core_height - $bank_top}]
set window_x [snap $::env(WINDOW_WEST_GAP) $site_width up]
set window_y [snap [expr {$bank_top + ($band_height - $table_height) / 2}] $row_height]
place_on_grid $window $window_x $window_y MY

# Peak list near the north edge, east of the twiddle table, pins west
set peak_list [dict get $roles peak_list]
set peak_x [snap [expr {$twiddle_x + $table_width + $::env(PEAK_LIST_GAP)}] $site_width up]
set peak_y [snap [expr {$core_height - $::env(PEAK_LIST_NORTH_GAP) - $bank_height}] $row_height down]
place_on_grid $peak_list $peak_x $peak_y R0

# Rows and taps
# Rows stop a halo short of every macro, which keeps cells clear of the macro pins.
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) -halo_width_x $halo -halo_width_y $halo

# Scan ports
# Chains are stitched after placement, but their pins are placed here with the others.
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  foreach {base direction} {scan_in INPUT scan_out OUTPUT} {
    set name "$base\[$chain\]"
    if {[$block findBTerm $name] eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      set bterm [odb::dbBTerm_create $net $name]
      $bterm setIoType $direction
    }
  }
}

# Pins from the pin order file
# Pins move only through that file, which is also delivered with the block.
foreach row [read_pin_order $::env(PIN_ORDER)] {
  lassign $row edge layer first pitch names
  place_pin_row $names $layer $edge $first $pitch
}

# Every port placed
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

# Reports
set report [open $::env(REPORTS_DIR)/2_floorplan.rpt w]
puts $report [format "synthesized cell area  %.2f um2" $cell_area]
puts $report [format "macro area             %.2f um2" $macro_area]
puts $report [format "core                   %.3f x %.3f um" $core_width $core_height]
puts $report [format "die                    %.3f x %.3f um" [expr {$core_width + 2 * $core_x}] [expr {$core_height + 2 * $core_y}]]
puts $report [format "utilization            %.2f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst $macros {
  set box [$inst getBBox]
  puts $report [format "%-40s %-16s %-4s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
close $report

write_db $::env(STAGE_OUTPUT)
