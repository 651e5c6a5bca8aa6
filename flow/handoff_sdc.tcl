# Constraints of one mode with every value resolved, for tools without the sign-off helper

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(CLOCK_TREE_LEF)] {
  read_lef $lef
}
# One corner, or every corner where HANDOFF_CORNER_LIBS names them. The sign-off picks the
# register that the port budgets count from as the one nearest the mean clock arrival at all its
# corners, so constraints that must match its timing are resolved with all of them loaded.
if {[info exists ::env(HANDOFF_CORNER_LIBS)]} {
  define_corners {*}[dict keys $::env(HANDOFF_CORNER_LIBS)]
  dict for {corner libs} $::env(HANDOFF_CORNER_LIBS) {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
}
read_def $::env(STAGE_INPUT)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -digits 6 $::env(STAGE_OUTPUT)
