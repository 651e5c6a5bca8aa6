# Arosa-PPE functional mode (ps, fF)

# clk
create_clock -name clk -period 781.25 [get_ports clk]

# cfg_clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Scan held off
# Scan shift is not a functional state, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

source constraints/arosa_ppe_common.sdc

# Scan ports
# The scan ports are read only in the shift mode, and their 2.5 ns budgets do not fit the clk
# period. Their functional paths, from scan_in into the scan inputs and from the last flop of
# each chain to scan_out, are cut.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
