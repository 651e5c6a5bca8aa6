# Arosa-PPE constraints shared by both modes (ps, fF)

# Clock margins
set_clock_uncertainty -setup 23 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM models have a typical view only, so their own arcs take a wider margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

source /opt/signoff/sdc.tcl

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
# rst_n and cfg_rst_n are asynchronous and enter only reset synchronizers. They are bounded
# like the crossings and have no hold relation to either clock.
set_max_delay 781.25 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
