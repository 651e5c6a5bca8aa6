# Hand-off constraints of one mode and corner, read in the plain timer on the hand-off netlist

suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_NAME)
read_sdc $::env(HANDOFF_MODE_SDC)
report_checks -group_path_count 1 -digits 1
