# Arosa-PPE scan shift mode (ps, fF)

# Both clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Scan held on
# Every scan flop takes its scan input and every clock gate is open in this mode.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads of the scan ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in*}]
set_load 4 [get_ports scan_out*]

source constraints/arosa_ppe_common.sdc

# Scan chains, south edge
# Chain 15 runs on cfg_clk and the other fifteen on clk.
set clk_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival cfg_clk]
set clk_scan_inputs {scan_en}
set clk_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$clk_edge -min 0 [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_edge -max 2500 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_edge -min 0 [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_edge -max 2500 [get_ports $clk_scan_outputs]
set_input_delay {*}$cfg_edge -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_edge -max 2500 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_edge -max 2500 [get_ports {scan_out[15]}]
