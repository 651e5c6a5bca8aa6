# Arosa-PPE constraints shared by both modes (ps, fF)

# Clock margins
set_clock_uncertainty -setup 23 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# Clock gate enables
# An enable sets up at its gate, above the gate's registers in the tree. It must do so with 20 ps
# to spare, or the enable keeps its multiplexer in synthesis.
set_clock_gating_check -setup 20

# Drivers and loads
# Left out for the hand-off timing views, whose model would count the clock driver into every arc.
if {![info exists ::timing_model_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 12 [get_ports pk_*]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM models have a typical view only, so their own arcs take a wider margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

source /opt/signoff/sdc.tcl

# Port budgets
# Every port has a budget in both modes, so that no path is left unconstrained. The limits bind
# the functional interfaces in func and the scan ports in shift.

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

# Scan, south edge
set_input_delay {*}$clk_edge -min 0 [get_ports scan_en]
set_input_delay {*}$clk_edge -max 2500 [get_ports scan_en]
# Chain 15 runs on cfg_clk and the other fifteen on clk.
set clk_scan_inputs {}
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

# Crossings between clk and cfg_clk
# The register port crosses by a four-phase handshake through two-flop synchronizers, with
# address, data and read data held stable while qualified. Each direction is bounded to one clk
# period of wire and logic so that the held data settles before the far side can sample it.
set_max_delay 781.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 781.25 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The same paths have no hold relation, since the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and cfg_rst_n are asynchronous and enter only their own reset synchronizers. They are
# bounded like the crossings and have no hold relation to either clock.
set_max_delay 781.25 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
