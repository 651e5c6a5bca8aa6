# Arosa-PPE functional mode (ps, fF)

# clk
create_clock -name clk -period 781.25 [get_ports clk]

# cfg_clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Scan held off
# Scan shift is not a functional state, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

source constraints/arosa_ppe_common.sdc

# Scan outputs
# The last flop of each chain also feeds its own logic. Its copy on scan_out is read only in
# the shift mode, so the functional path to the port is cut.
if {[llength [get_ports -quiet scan_out*]]} {
  set_false_path -to [get_ports scan_out*]
}
