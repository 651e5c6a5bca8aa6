# Libraries, checkpoint and constraints for a layout stage

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_sdc $::env(FUNC_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# The layout leaves the scan enable free, so that repair also sees the shift paths and buffers
# its net.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
