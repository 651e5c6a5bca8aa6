# Arosa-PPE scan shift mode (ps, fF)

# Both clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Scan held on
# Every scan flop takes its scan input and every clock gate is open in this mode.
set_case_analysis 1 [get_ports scan_en]

source constraints/arosa_ppe_common.sdc
