# Picture of the routed block from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(CLOCK_TREE_LEF)] {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

# Supply straps hide the signal routing at this size, so they are left out of the picture.
save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 600}] -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(STAGE_OUTPUT)
