# Routing: global route, repair on the routes, detailed route

set ::clock_tree_built 1
source flow/corners.tcl

set reports $::env(REPORTS_DIR)

# Layers
# Signals stay on M2 to M7. Clock nets that reach no register or SRAM pin, the trunk and its
# branches, stay on M5 to M7.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)

# Global route
global_route -congestion_iterations 100 -congestion_report_file $reports/7_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 7_global_route

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
pad_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/7_congestion_repaired.rpt
estimate_parasitics -global_routing

# Hold on the updated routes
# The routes of the repaired nets differ from their estimates, and fast-corner hold loses
# several ps with them, so hold is repaired once more before the detailed route.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
pad_hold $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 7_global_route_repaired

# Detailed route
detailed_route -output_drc $reports/7_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Hold on the extracted routes
# The detailed route takes a few ps of the fast-corner hold that the global routes showed, so
# hold is repaired on the extracted parasitics and the changed nets are routed again.
set spef [file rootname $::env(STAGE_OUTPUT)].spef
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $spef
read_spef $spef
report_stage 7_detailed_route
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
pad_hold $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/7_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

check_antennas -report_file $reports/7_route_antenna.rpt
report_wire_length -summary -detailed_route
report_wire_length -summary -detailed_route > $reports/7_route_wire_length.rpt

# Congestion and router violations
proc count_markers {file} {
  set count 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}
set summary [open $reports/7_route_summary.rpt w]
foreach {label file} [list \
  "congested gcells after global route" $reports/7_congestion.rpt \
  "congested gcells after repair" $reports/7_congestion_repaired.rpt \
  "router violations" $reports/7_route_drc.rpt] {
  set line [format "%-38s %6d" $label [count_markers $file]]
  puts $line
  puts $summary $line
}
close $summary

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

# Timing on the extracted routes
# One set of extraction rules serves both corners.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $spef
read_spef $spef
report_stage 7_route
