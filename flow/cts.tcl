# Clock tree repair: timing repair at both corners on the built tree, and legalization

set ::clock_tree_built 1
source flow/corners.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)

# Port budgets after the tree
# The SDC places the port budgets at the registers' mean clock arrival once the tree is built,
# which corners.tcl does on reading it.
estimate_parasitics -placement
report_stage 6_cts_tree

# Repair
# The restitched scan chains have new hops, which repair_design buffers where they are long.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
pad_hold $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 6_cts

write_db $::env(STAGE_OUTPUT)
