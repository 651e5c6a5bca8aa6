# Setup ECO on the routed block, against the sign-off's parasitics and port budgets

set ::clock_tree_built 1
source flow/corners.tcl

set reports $::env(REPORTS_DIR)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)

# Timing as the sign-off reads it
read_spef $::env(ECO_SPEF)
report_stage 7_eco_before

global_route -start_incremental

# Hold buffers on the slowest paths
# Hold repair placed its buffers against the flow's own port budgets, and a few of them sit on
# paths that setup binds at the sign-off's. Each such buffer takes the cell, of the buffers in
# ECO_HOLD_CELLS, that leaves most setup slack through it while the hold slack through it at FF
# stays at ECO_HOLD_FLOOR or more.
set hold_buffers {}
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $::env(ECO_SETUP_MARGIN) \
  -group_path_count 10000 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[string match hold* [get_name $cell]]} {
      dict set hold_buffers [get_full_name $cell] 1
    }
  }
}
set trade_report [open $reports/7_eco_hold_buffers.rpt w]
puts $trade_report [format "%-16s %-22s %-22s %9s %9s %9s %9s" buffer was now setup_was setup_now hold_was \
  hold_now]
foreach name [dict keys $hold_buffers] {
  set cell [get_cells $name]
  set output [get_pins $name/Y]
  set was [get_property $cell ref_name]
  set setup_was [get_property $output slack_max]
  set hold_was [get_property $output slack_min]
  set best $was
  set best_setup $setup_was
  foreach master $::env(ECO_HOLD_CELLS) {
    replace_cell $cell $master
    if {[get_property $output slack_min] >= $::env(ECO_HOLD_FLOOR) && [get_property $output slack_max] > $best_setup} {
      set best $master
      set best_setup [get_property $output slack_max]
    }
  }
  replace_cell $cell $best
  puts $trade_report [format "%-16s %-22s %-22s %9.1f %9.1f %9.1f %9.1f" $name $was $best $setup_was \
    [get_property $output slack_max] $hold_was [get_property $output slack_min]]
}
close $trade_report
puts "ECO: [dict size $hold_buffers] hold buffers on paths under $::env(ECO_SETUP_MARGIN) ps of setup slack"

# Sizing
# Cells are only resized, so that no net gains a buffer and the hold repair of the routing stage
# stands. The changed cells are legalized and their nets routed again.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/7_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

write_db $::env(STAGE_OUTPUT)

# Timing on the flow's own extraction of the changed routes
set spef [file rootname $::env(STAGE_OUTPUT)].spef
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $spef
read_spef $spef
report_stage 7_eco
