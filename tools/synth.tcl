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

# Clock gates
# Every group of at least 8 register bits that shares a load enable gets an ICG cell, at most 32
# bits a gate, so that a gate drives one leaf cluster of the tree. The ports' activity over the
# workload's streaming window (scripts/port_activity.sh) decides the sets. Power is weighted at
# 0.1% of area for 1% of power: enough to choose the gates by activity, while a weight of 1
# mapped slower cells and left 79 ps of setup at placement against 35 ps here. The registers
# named below keep their multiplexers: the first three feed their own group's enable, and a
# gate's enable may not come from a register behind it; the peak port's pin registers load on
# pk_ready, whose enable missed the gate's 20 ps margin by 22 ps after the tree.
set_clock_gating -cells ICGx4_ASAP7_75t_R -min_bits 8 -max_bits 32 -except {
  u_stream_port.fifo_match* u_stream_port.load_tag* u_back_end.u_detector.dropped*
  u_back_end.u_peak_port.pk_data*
}
read_activity -scope arosa_ppe_tb.dut -clock clk $::env(SYNTH_ACTIVITY)

synthesize -power 0.1 -stages $::env(SYNTH_STAGES)
write_register_record $::env(REPORTS_DIR)/1_synth_registers.tsv

# Reports
set reports $::env(REPORTS_DIR)
report_results
report_design_area
report_cell_usage -flat > $reports/1_synth_cells.rpt
report_checks -path_count 20 -format full > $reports/1_synth_paths.rpt
report_worst_slack -max
report_tns -max

write_netlist $::env(SYNTH_NETLIST)
