# Finishing: fill, final database, DEF and netlist, timing on extracted parasitics

set ::clock_tree_built 1
source flow/corners.tcl

set reports $::env(REPORTS_DIR)

# Decap and fill
# The placer fills a gap with the widest cells first and needs the narrow fillers to close it
# exactly, so decap and fillers go in one pass. Decap then takes its own prefix.
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
set decap_count 0
foreach inst [$block getInsts] {
  if {[string match DECAP* [[$inst getMaster] getName]]} {
    $inst rename DECAP_[incr decap_count]
  }
}
puts "Decap: $decap_count cells"
global_connect
check_placement -verbose

# Every row site must now hold a cell, a tap or a filler.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
}
set empty [expr {double($row_area - $cell_area) / $dbu / $dbu}]
puts [format "Fill: %.3f um2 of row area left empty" $empty]
if {$row_area != $cell_area} {
  error [format "rows are not filled: %.3f um2 empty" $empty]
}

# Nets named after a port
# The scan stitch moves each scan_out port from the net that synthesis tied low to its chain's end.
# Where that old net kept its driver, later repair can give it loads again, and the net still bears
# the port's name without the port: a reader that joins nets by name then sees two drivers on the
# port. Such a net takes a name of its own.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    set new_name "${name}_internal"
    regsub -all {[][]} $new_name _ new_name
    if {[$block findNet $new_name] ne "NULL"} {
      error "net $name bears a port's name without the port, and $new_name is taken"
    }
    $net rename $new_name
    puts "Net $name bears a port's name without the port: renamed $new_name"
    incr renamed
  }
}
puts "Nets renamed from a port's name: $renamed"

# Final views
# The DEF is the sign-off input. It and the database are written before extraction.
set output $::env(STAGE_OUTPUT)
write_db $output
write_def [file rootname $output].def
write_verilog -remove_cells [concat $::env(DECAP_CELLS) $::env(FILL_CELLS) $::env(TAP_CELL)] [file rootname $output].v

# Timing on the extracted routes
# One set of extraction rules serves both corners.
set spef [file rootname $output].spef
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $spef
read_spef $spef
report_stage 8_final
report_wire_length -summary -detailed_route > $reports/8_final_wire_length.rpt
report_cell_usage -verbose > $reports/8_final_cells.rpt
