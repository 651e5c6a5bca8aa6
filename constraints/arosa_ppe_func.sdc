# Arosa-PPE functional mode (ps, fF)

# clk
create_clock -name clk -period 781.25 [get_ports clk]

# cfg_clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Scan held off
# Scan shift is not a functional state, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads of the functional ports
set functional_inputs [get_ports {sb_in_valid sb_in_data* sb_in_tag* sb_out_ready pk_ready cfg_in_req cfg_in_we cfg_in_addr* cfg_in_wdata* cfg_out_ack cfg_out_rdata*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $functional_inputs
set_load 4 [get_ports {sb_in_ready sb_out_valid sb_out_data* sb_out_tag* cfg_in_ack cfg_in_rdata* cfg_out_req cfg_out_we cfg_out_addr* cfg_out_wdata*}]
set_load 12 [get_ports {pk_valid pk_data*}]

source constraints/arosa_ppe_common.sdc

# Sub-band stream, west and east edges
set clk_edge [at_mean_arrival clk]
set stream_inputs [get_ports {sb_in_valid sb_in_data* sb_in_tag* sb_out_ready}]
set stream_outputs [get_ports {sb_in_ready sb_out_valid sb_out_data* sb_out_tag*}]
set_input_delay {*}$clk_edge -min 0 $stream_inputs
set_input_delay {*}$clk_edge -max 312 $stream_inputs
set_output_delay {*}$clk_edge -min 0 $stream_outputs
set_output_delay {*}$clk_edge -max 312 $stream_outputs

# Peak records, north edge
set_input_delay {*}$clk_edge -min 0 [get_ports pk_ready]
set_input_delay {*}$clk_edge -max 508 [get_ports pk_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports {pk_valid pk_data*}]
set_output_delay {*}$clk_edge -max 508 [get_ports {pk_valid pk_data*}]

# Register port chain, west and east edges
set cfg_edge [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_in_req cfg_in_we cfg_in_addr* cfg_in_wdata* cfg_out_ack cfg_out_rdata*}]
set cfg_outputs [get_ports {cfg_in_ack cfg_in_rdata* cfg_out_req cfg_out_we cfg_out_addr* cfg_out_wdata*}]
set_input_delay {*}$cfg_edge -min 0 $cfg_inputs
set_input_delay {*}$cfg_edge -max 5000 $cfg_inputs
set_output_delay {*}$cfg_edge -min 0 $cfg_outputs
set_output_delay {*}$cfg_edge -max 5000 $cfg_outputs
