# Constraints of one mode with every value resolved, for tools without the sign-off helper

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(CLOCK_TREE_LEF)] {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(STAGE_INPUT)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -digits 6 $::env(STAGE_OUTPUT)
