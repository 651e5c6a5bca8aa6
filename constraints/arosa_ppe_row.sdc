# Arosa-PPE row: eight instances of the block's Liberty model abutted east to west, functional
# mode (ps, fF). Read by scripts/row_timing.tcl, which sets ::row_reference_early(CLOCK) and
# ::row_reference_late(CLOCK) to the earliest and latest arrival of the clock at the register
# that the block's port budgets count from (scripts/row_reference.tcl).

# Clocks
# Both clocks reach every instance's clock pin together: one net each, with no wire.
create_clock -name clk -period 781.25 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 23 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan held off, and the scan ports cut, as in the block's functional mode
set_case_analysis 0 [get_ports scan_en]
set_false_path -from [get_ports row*_scan_in*]
set_false_path -to [get_ports row*_scan_out*]

# Crossings and resets, as in the block
set_max_delay 781.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 781.25 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 781.25 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Drivers and loads at the row's ports, as the block has them at its own
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {sb_* cfg_in_* cfg_out_* row*_pk_ready rst_n cfg_rst_n}]
set_load 4 [all_outputs]
set_load 12 [get_ports {row*_pk_valid row*_pk_data*}]

# OCV
# The models' checks already carry the block's derates, so the derates reach their delays only.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_check -early 1.0 [get_cells u_row*]
set_timing_derate -cell_check -late 1.0 [get_cells u_row*]

# Budgets at the row's ends and at each instance's peak port
# The specification's budgets count from the block's clock at a register near the mean arrival of
# its tree, as the block's own constraints do, so each budget here counts from that register's
# arrival after the instance's clock pin: the latest for a launch and a hold capture, the earliest
# for a setup capture.
proc row_inputs {clock budget ports} {
  set_input_delay -clock $clock -max [expr {$budget + $::row_reference_late($clock)}] $ports
  set_input_delay -clock $clock -min [expr {$::row_reference_early($clock)}] $ports
}
proc row_outputs {clock budget ports} {
  set_output_delay -clock $clock -max [expr {$budget - $::row_reference_early($clock)}] $ports
  set_output_delay -clock $clock -min [expr {-$::row_reference_late($clock)}] $ports
}
row_inputs clk 312 [get_ports {sb_in_valid sb_in_data* sb_in_tag* sb_out_ready}]
row_outputs clk 312 [get_ports {sb_in_ready sb_out_valid sb_out_data* sb_out_tag*}]
row_inputs clk 508 [get_ports row*_pk_ready]
row_outputs clk 508 [get_ports {row*_pk_valid row*_pk_data*}]
row_inputs cfg_clk 5000 [get_ports {cfg_in_req cfg_in_we cfg_in_addr* cfg_in_wdata* cfg_out_ack cfg_out_rdata*}]
row_outputs cfg_clk 5000 [get_ports {cfg_in_ack cfg_in_rdata* cfg_out_req cfg_out_we cfg_out_addr* cfg_out_wdata*}]
