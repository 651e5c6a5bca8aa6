# Synthesis of the block at the slow corner
# Settings come from flow/config.mk through the environment.

set_thread_count $::env(THREADS)

# Libraries
# The first file sets the time unit, so the standard cells come before the SRAM views.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Register handling
# Registers are paired by name with the RTL, so that the sign-off equivalence and structure
# checks can follow them, and none is merged for being equal or constant from reset on.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
read_rtl -top $::env(DESIGN_TOP) -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
link_design $::env(DESIGN_TOP)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

# Reports
set reports $::env(REPORTS_DIR)
report_results
report_design_area
report_cell_usage -flat > $reports/1_synth_cells.rpt
report_checks -path_count 20 -format full > $reports/1_synth_paths.rpt
report_worst_slack -max
report_tns -max

write_netlist $::env(SYNTH_NETLIST)
