# Parasitics of the routed block for the hand-off views

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(CLOCK_TREE_LEF)] {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

# Cut resistances
# The technology LEF has none, and the platform's RC script gives them in kilohms for the timer's
# estimates. Extraction reads them in ohms from the technology, so they are taken from that
# script and set there. Without them every via would count as a short.
set channel [open $::env(SET_RC_TCL)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    puts [format "%s %.1f ohm" $cut [expr {$kilohms * 1000.0}]]
  }
}
close $channel

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(STAGE_OUTPUT)
