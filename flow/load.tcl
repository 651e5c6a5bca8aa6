# Libraries, checkpoint and constraints for a layout stage

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_sdc $::env(FUNC_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# The layout leaves the scan enable free, so that repair also sees the shift paths and buffers
# its net. The scan port budgets belong to the shift mode, so paths from and to the scan ports
# are not timed against clk here.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports {scan_en scan_in*}]
set_false_path -to [get_ports scan_out*]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
