# The row of eight abutted instances, timed in the plain timer from the Liberty model of one corner:
# the worst setup and hold slack of each link between neighbours and of each group of the row's
# ports, written as a table for scripts/row_timing.py

suppress_msg 1212
foreach lib $::env(ROW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(ROW_MODEL)
read_verilog $::env(ROW_NETLIST)
link_design arosa_ppe_row
source $::env(ROW_REFERENCE)
read_sdc $::env(ROW_SDC)

set instances 8
set out [open $::env(ROW_OUT) w]
puts $out [join {kind name clock setup setup_path hold hold_path} \t]

# The worst path of a search and its start and end, read before the next search frees it
proc worst {arguments} {
  set ends [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {none -}
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set from [get_full_name [get_property [lindex $points 0] pin]]
  set to [get_full_name [get_property $end endpoint]]
  list [format %.2f [expr {[$end slack] * 1e12}]] "$from -> $to"
}

proc row {kind name clock selection} {
  lassign [worst [list {*}$selection -path_delay max]] setup setup_path
  lassign [worst [list {*}$selection -path_delay min]] hold hold_path
  puts $::out [join [list $kind $name $clock $setup $setup_path $hold $hold_path] \t]
}

# Links: each west-edge input takes its west neighbour's east-edge output, and each west-edge
# output drives its west neighbour's east-edge input.
set chains {
  clk     sb  {sb_in_valid sb_in_data* sb_in_tag*}              {sb_out_ready}
  cfg_clk cfg {cfg_in_req cfg_in_we cfg_in_addr* cfg_in_wdata*} {cfg_out_ack cfg_out_rdata*}
}
for {set west 0} {$west < $instances - 1} {incr west} {
  set east [expr {$west + 1}]
  foreach {clock chain eastward westward} $chains {
    set pins [get_pins [lmap name $eastward { string cat u_row$east/ $name }]]
    row link "u_row$west->u_row$east $chain forward" $clock [list -to $pins]
    set pins [get_pins [lmap name $westward { string cat u_row$west/ $name }]]
    row link "u_row$east->u_row$west $chain back" $clock [list -to $pins]
  }
}

# The row's ends and the peak ports
foreach {name clock selection} {
  "west sb inputs"        clk     {-from {sb_in_valid sb_in_data* sb_in_tag*}}
  "west sb_in_ready"      clk     {-to sb_in_ready}
  "east sb outputs"       clk     {-to {sb_out_valid sb_out_data* sb_out_tag*}}
  "east sb_out_ready"     clk     {-from sb_out_ready}
  "west cfg inputs"       cfg_clk {-from {cfg_in_req cfg_in_we cfg_in_addr* cfg_in_wdata*}}
  "west cfg outputs"      cfg_clk {-to {cfg_in_ack cfg_in_rdata*}}
  "east cfg outputs"      cfg_clk {-to {cfg_out_req cfg_out_we cfg_out_addr* cfg_out_wdata*}}
  "east cfg inputs"       cfg_clk {-from {cfg_out_ack cfg_out_rdata*}}
  "pk_ready, all eight"   clk     {-from row*_pk_ready}
  "pk outputs, all eight" clk     {-to {row*_pk_valid row*_pk_data*}}
} {
  lassign $selection option patterns
  row end $name $clock [list $option [get_ports $patterns]]
}
puts $out [join {done - - - - - -} \t]
close $out
