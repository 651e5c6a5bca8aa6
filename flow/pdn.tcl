# Power grid: rails on M1 and M2, straps on M5, M6 and M7, SRAM grids on M5

source flow/load.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# Standard cell grid
# The M7 straps are the block's supply pins and run the full core height, so every strap
# crosses every M8 strap of the chip above it.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width $::env(M7_STRAP_WIDTH) -pitch $::env(M7_STRAP_PITCH) \
  -offset $::env(M7_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 put cuts closer than the V6 spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM grids
# The SRAM supply pins are M4 bars across the macro. M5 straps over each macro pick them up
# and meet the core grid's M6 straps above. The grid's halo is half the row halo, so the core
# straps still reach the last rail beside each macro.
set grid_halo [expr {$::env(MACRO_HALO) / 2}]
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Landing points of the chip's M8 straps
# Each VDD strap of the chip lands on every VDD strap of M7 at the same height, and VSS alike.
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]
set report [open $::env(REPORTS_DIR)/3_pdn_landing.rpt w]
puts $report "net x_um y_um"
foreach net {VDD VSS} first_y [list $::env(CHIP_M8_VDD_Y) $::env(CHIP_M8_VSS_Y)] {
  set count 0
  set strap_x {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set low [expr {[$box yMin] / double($dbu)}]
      set high [expr {[$box yMax] / double($dbu)}]
      for {set y $first_y} {$y < $die_height} {set y [expr {$y + $::env(CHIP_M8_PITCH)}]} {
        if {$y >= $low && $y <= $high} {
          puts $report [format "%s %.3f %.3f" $net [lindex $strap_x end] $y]
          incr count
        }
      }
    }
  }
  puts [format "%s: %d M7 straps, %d landing points of the chip's M8 straps" $net [llength $strap_x] $count]
  if {$count == 0} {
    error "no M8 strap of the chip lands on $net"
  }
}
close $report

write_db $::env(STAGE_OUTPUT)
