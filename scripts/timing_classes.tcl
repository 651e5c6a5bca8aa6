# Setup, hold and power of the routed block by path class, read as the sign-off run reads them

set corner $::env(TIMING_CORNER)
set run [file normalize $::env(SIGNOFF_RUN)]
set out_dir [file normalize $::env(TIMING_CLASSES_DIR)]
set root [pwd]
file mkdir $out_dir

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "missing $path"
  }
  return $path
}

# A setting of one of the sign-off run's own scripts, such as its library list or parasitics file
proc signoff_setting {script name} {
  set channel [open [need_file $script]]
  set text [read $channel]
  close $channel
  if {![regexp -line "^set ::so::$name (.*)\$" $text -> value]} {
    fail "no $name in $script"
  }
  set reader [interp create -safe]
  set result [$reader eval "set value $value"]
  interp delete $reader
  return $result
}

# Sign-off run and layout
# The run must have judged this layout, so its DEF may not be newer than the run's parasitics.
set def [file normalize $::env(LAYOUT_DEF)]
set judged [signoff_setting $run/layout/export.tcl def]
if {[file normalize $judged] ne [file normalize $def]} {
  fail "the sign-off run in $run read $judged, not $def"
}
if {[file mtime [need_file $def]] > [file mtime [need_file $run/parasitics/SS.spef]]} {
  fail "$def is newer than the sign-off run in $run"
}

if {$corner eq "TT"} {
  set setup_script $run/power/power.tcl
} else {
  set setup_script $run/timing/func/$corner/sta.tcl
}
set libraries [signoff_setting $setup_script libs]
set spef [signoff_setting $setup_script spef]
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  set spef [file normalize $::env(TIMING_SPEF)]
}
need_file $spef

suppress_message STA 1212
foreach library $libraries {
  read_liberty [need_file $library]
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(CLOCK_TREE_LEF)] {
  read_lef $lef
}
read_def $def
read_spef $spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Units of the flat netlist, by instance name
# Repair buffers carry no unit name and are placed by the pin they serve.
set unit_patterns {
  {^u_stream_port\.}                             stream_port
  {^u_fft_core\.u_apodizer\.}                    apodizer
  {^u_fft_core\.g_half\[\d\]\.g_lane\[\d\]\.}    lanes
  {^u_fft_core\.g_half\[\d\]\.g_bank\[\d\]\.}    banks
  {^u_fft_core\.g_half\[\d\]\.u_crossbar\.}      crossbar
  {^u_fft_core\.u_sequencer\.}                   sequencer
  {^u_fft_core\.u_tables\.}                      tables
  {^u_fft_core\.}                                fft_core
  {^u_back_end\.u_spectral\.}                    spectral
  {^u_back_end\.u_detector\.}                    detector
  {^u_back_end\.u_peak_list\.}                   peak_list
  {^u_back_end\.u_tag_queue\.}                   tag_queue
  {^u_back_end\.u_interpolator\.}                interpolator
  {^u_back_end\.u_peak_port\.}                   peak_port
  {^u_back_end\.}                                back_end
  {^u_regfile\.}                                 regfile
  {^u_cfg_chain\.}                               cfg_chain
  {^u_cfg_cdc\.}                                 cfg_cdc
  {^u_(cfg_)?reset_sync\.}                       reset_sync
}

proc unit_of {name} {
  foreach {pattern unit} $::unit_patterns {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return ""
}

proc plain {name} {
  string map {\\ {}} $name
}

proc is_buffer_master {name} {
  regexp {^(BUF|INV|CKINV|HB)} $name
}

proc is_hold_buffer {name} {
  regexp {^hold(\d+|_pad.*)$} $name
}

proc port_group {name} {
  switch -glob -- $name {
    sb_*      { return stream }
    pk_*      { return peak }
    cfg_rst_n { return reset }
    rst_n     { return reset }
    cfg_*     { return register }
    scan_*    { return scan }
    default   { return other }
  }
}

proc sram_group {name} {
  switch -- [unit_of $name] {
    banks     { return banks }
    tables    { return tables }
    peak_list { return peak_list }
    default   { return other }
  }
}

# Clock network
# Tree buffers and the unit clock gates, from each clock port down to the register and SRAM pins
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_subtree {net} {
  set insts {}
  set iterms {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      lappend iterms $iterm
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer_master $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        lappend insts $inst
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  list $insts $iterms
}

set clock_insts {}
foreach port {clk cfg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no clock port $port"
  }
  foreach inst [lindex [clock_subtree [$bterm getNet]] 0] {
    dict set clock_insts [$inst getName] 1
  }
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gates [plain [$inst getName]] $inst
  }
}
# The four unit gates, and since release 1.2 the gates that synthesis infers, which count as one
# class of their own.
set unit_gates [llength [lsearch -all -glob [dict keys $gates] *_gate.u_icg]]
if {$unit_gates != 4} {
  fail "$unit_gates unit clock gates found, 4 expected"
}

proc gate_label {name} {
  if {[string match *clockgate* $name]} {
    return inferred
  }
  regsub {\.u_icg$} [regsub {^u_(fft_core|back_end)\.u_} $name {}] {} label
  return $label
}

# Power
# The sign-off run's workload activity is read for every pin. SRAM power is the Liberty view's
# plus the specification's figure per macro that the limits add, as in the sign-off run.
if {$corner eq "TT"} {
  set activity [signoff_setting $setup_script annotate]
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source [need_file $run/power/ports.sdc]
  namespace eval ::so {}
  source [need_file $activity]

  set limits [open [need_file $root/signoff/arosa_ppe.limits.toml]]
  set text [read $limits]
  close $limits
  if {![regexp -line {^macro_mw\s*=\s*\{(.*)\}} $text -> entries]} {
    fail "no macro_mw in signoff/arosa_ppe.limits.toml"
  }
  set ::macro_mw {}
  foreach entry [split $entries ,] {
    if {![regexp {^\s*(\S+)\s*=\s*([0-9.]+)\s*$} $entry -> name value]} {
      fail "unread macro_mw entry '$entry'"
    }
    dict set ::macro_mw $name $value
  }

  set scene [sta::cmd_scene]
  proc group_of {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return sram
    }
    if {[dict exists $::clock_insts [$inst getName]]} {
      return clock
    }
    if {[$master isSequential]} {
      return register
    }
    return logic
  }
  proc power_mw {inst} {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
      fail "[$inst getName] has no Liberty view"
    }
    set parts [lmap value [sta::instance_power $sta_inst $::scene] { expr {$value * 1e3} }]
    set master [[$inst getMaster] getName]
    if {[dict exists $::macro_mw $master]} {
      lset parts 3 [expr {[lindex $parts 3] + [dict get $::macro_mw $master]}]
    }
    return $parts
  }

  set groups [dict create clock {0 0 0 0} register {0 0 0 0} logic {0 0 0 0} sram {0 0 0 0}]
  set counts {}
  set hold_mw 0.0
  set recorded {}
  foreach inst [$block getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set group [group_of $inst]
    set parts [power_mw $inst]
    dict set recorded [$inst getName] $parts
    dict set groups $group [lmap sum [dict get $groups $group] part $parts { expr {$sum + $part} }]
    dict incr counts $group
    if {[is_hold_buffer [plain [$inst getName]]]} {
      set hold_mw [expr {$hold_mw + [lindex $parts 3]}]
    }
  }

  # Ungated comparison
  # Every pin below a gate, from its GCLK through the tree buffers to the register clock pins,
  # gets the activity of the gate's own CLK pin, which is the free clock. Data activity stays as
  # recorded, so only the gates, the tree below them and the register clock pins change.
  set gated_rows {}
  set changed {}
  foreach {name inst} $gates {
    set key "$name.CLK"
    if {![info exists ::so::activity($key)]} {
      fail "no activity for $key in $activity"
    }
    lassign $::so::activity($key) density duty
    set enable_duty [lindex $::so::activity($name.ENA) 1]
    lassign [clock_subtree [output_net $inst]] buffers iterms
    set registers 0
    set label [gate_label $name]
    dict set changed [$inst getName] [list $inst $label]
    foreach iterm $iterms {
      set owner [$iterm getInst]
      set pin [sta::find_pin "[$owner getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL"} {
        fail "no timing pin for [$owner getName]/[[$iterm getMTerm] getName]"
      }
      sta::set_power_pin_activity $pin $density $duty
      if {![$iterm isOutputSignal] && ![is_buffer_master [[$owner getMaster] getName]]} {
        incr registers
      }
      dict set changed [$owner getName] [list $owner $label]
    }
    lappend gated_rows [list $label [[$inst getMaster] getName] $registers [llength $buffers] $enable_duty]
  }

  set before 0.0
  set after 0.0
  set by_gate {}
  set ungated_groups $groups
  dict for {name entry} $changed {
    lassign $entry owner label
    set group [group_of $owner]
    set old_parts [dict get $recorded $name]
    set new_parts [power_mw $owner]
    set before [expr {$before + [lindex $old_parts 3]}]
    set after [expr {$after + [lindex $new_parts 3]}]
    set sums [expr {[dict exists $by_gate $label] ? [dict get $by_gate $label] : {0 0}}]
    dict set by_gate $label [list [expr {[lindex $sums 0] + [lindex $old_parts 3]}] \
      [expr {[lindex $sums 1] + [lindex $new_parts 3]}]]
    dict set ungated_groups $group [lmap sum [dict get $ungated_groups $group] old $old_parts new $new_parts {
      expr {$sum - $old + $new}
    }]
  }

  # Total against the sign-off run
  set channel [open [need_file $run/report.json]]
  set text [read $channel]
  close $channel
  if {![regexp {"power_mw": ([0-9.eE+-]+)} $text -> signoff_mw]} {
    fail "no power_mw in $run/report.json"
  }
  set total [expr {[lindex [dict get $groups clock] 3] + [lindex [dict get $groups register] 3] + \
    [lindex [dict get $groups logic] 3] + [lindex [dict get $groups sram] 3]}]
  if {abs($total - $signoff_mw) > 0.01} {
    fail [format "power %.3f mW differs from the sign-off run's %.3f mW" $total $signoff_mw]
  }

  set report [open $out_dir/timing_classes_TT_power.rpt w]
  puts $report "Power on the workload at TT, mW (internal, switching, leakage, total)"
  puts $report "libraries, parasitics and activity of $setup_script"
  puts $report [format "total %.3f mW here, %.3f mW in the sign-off run" $total $signoff_mw]
  puts $report ""
  puts $report [format "%-10s %7s %9s %9s %9s %9s %9s" group cells internal switching leakage total ungated]
  set total 0.0
  set ungated_total 0.0
  foreach group {clock register logic sram} {
    lassign [dict get $groups $group] internal switching leakage sum
    set ungated [lindex [dict get $ungated_groups $group] 3]
    set total [expr {$total + $sum}]
    set ungated_total [expr {$ungated_total + $ungated}]
    puts $report [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f %9.3f" $group [dict get $counts $group] $internal \
      $switching $leakage $sum $ungated]
  }
  puts $report [format "%-10s %7s %9s %9s %9s %9.3f %9.3f" total "" "" "" "" $total $ungated_total]
  puts $report ""
  puts $report [format "SRAM total includes %s mW per macro from the limits (power.macro_mw)" \
    [join [lmap {name value} $macro_mw { string cat "$name $value" }] {, }]]
  puts $report [format "hold buffers, within logic: %.3f mW" $hold_mw]
  puts $report [format "instances whose activity changed in the ungated case: %d, %.3f mW gated, %.3f mW ungated" \
    [dict size $changed] $before $after]
  puts $report [format "clock gates remove %.3f mW, %.1f%% of the ungated total" [expr {$ungated_total - $total}] \
    [expr {100.0 * ($ungated_total - $total) / $ungated_total}]]
  puts $report ""
  puts $report "each gate with the tree and registers below it, mW"
  puts $report [format "%-18s %-20s %9s %8s %8s %8s %8s" gate cell registers buffers "on" gated ungated]
  foreach row $gated_rows {
    lassign $row label master registers buffers enable_duty
    lassign [dict get $by_gate $label] gated ungated
    puts $report [format "%-18s %-20s %9d %8d %7.1f%% %8.3f %8.3f" $label $master $registers $buffers \
      [expr {100.0 * $enable_duty}] $gated $ungated]
  }
  close $report
  puts [exec cat $out_dir/timing_classes_TT_power.rpt]
  exit 0
}

# Constraints, as the sign-off run applies them
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [expr {$corner eq "SS" ? "slow" : "fast"}] \
  SIGNOFF_MODE func] {
  set ::$name $value
  set ::env($name) $value
}
cd $root
source $::env(FUNC_SDC)
cd $out_dir
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# The SDC's mean clock arrival has timed the design once, and the timer keeps the reduced nets of
# that pass. The parasitics are read again so that the port loads reach them.
read_spef $spef
set_cmd_units -time ps -capacitance fF

# Sign-off's own worst slacks for this corner
set signoff_worst {}
set channel [open [need_file $run/timing/func/$corner/sta.tsv]]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "worst"} {
    dict set signoff_worst [lindex $fields 1] [expr {[lindex $fields 2] * 1000.0}]
  }
}
close $channel

# Worst slack against the sign-off run
# The classes are the sign-off run's only if the timer reads the block as that run did.
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
foreach side $sides {
  set here [worst_slack -$side]
  set there [dict get $signoff_worst $side]
  if {abs($here - $there) > 0.1} {
    fail [format "worst %s slack %.2f ps at %s differs from the sign-off run's %.2f ps" $side $here $corner $there]
  }
}

# Start groups
# Every group is searched on its own, so that a class is never hidden behind a worse path of
# another class at the same endpoint.
set start_groups {}
foreach pin [all_registers -clock_pins] {
  set name [plain [get_full_name $pin]]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    dict lappend start_groups "sram [sram_group $name]" $pin
  } else {
    set unit [unit_of $name]
    if {$unit eq ""} {
      fail "register $name is in no unit"
    }
    dict lappend start_groups "unit $unit" $pin
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set group [port_group $name]
  if {$group in {stream peak register reset}} {
    dict lappend start_groups "port $group" $port
  }
}

proc end_kind {pin} {
  set name [plain [get_full_name $pin]]
  if {[$pin is_top_level_port]} {
    return [list port [port_group $name]]
  }
  set inst [$pin instance]
  set master [get_property $inst ref_name]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    return [list sram [sram_group $name]]
  }
  if {[string match ICG* $master]} {
    return [list gate [gate_label [regsub {/[^/]*$} $name {}]]]
  }
  if {[regexp {/SI$} $name]} {
    return [list scan [unit_of $name]]
  }
  return [list unit [unit_of $name]]
}

proc class_of {start_group end launch capture} {
  lassign $start_group start_kind start_name
  lassign $end end_kind end_name
  if {$launch ne "" && $capture ne "" && $launch ne $capture} {
    return "crossing $launch>$capture"
  }
  if {$start_kind eq "port"} {
    return [expr {$start_name eq "reset" ? "reset inputs" : "port $start_name in"}]
  }
  if {$end_kind eq "port"} {
    return "port $end_name out"
  }
  if {$start_kind eq "sram"} {
    return "sram $start_name out"
  }
  if {$end_kind eq "sram"} {
    return "sram $end_name in"
  }
  if {$end_kind eq "gate"} {
    return "gate $end_name"
  }
  if {$end_kind eq "scan"} {
    return "scan chain SI"
  }
  if {$start_name eq $end_name} {
    return "unit $start_name"
  }
  return "between $start_name>$end_name"
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  get_name $clock
}

# Pins, cells and wire delay of a path, read before the next search frees it
proc path_detail {path_end} {
  set points {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[$pin is_top_level_port]} {
      lappend points [list [get_full_name $pin] "" "" $arrival in]
    } else {
      set inst [$pin instance]
      lappend points [list [plain [get_full_name $pin]] [plain [get_full_name $inst]] \
        [get_property $inst ref_name] $arrival [get_property $pin direction]]
    }
  }
  set cells {}
  set wire 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set delay [expr {[lindex $to 3] - [lindex $from 3]}]
    if {[lindex $from 1] ne "" && [lindex $from 1] eq [lindex $to 1]} {
      if {[llength $cells] && [lindex $cells end 0] eq [lindex $to 1]} {
        lset cells end 2 [expr {[lindex $cells end 2] + $delay}]
      } else {
        lappend cells [list [lindex $to 1] [lindex $to 2] $delay]
      }
    } else {
      set wire [expr {$wire + $delay}]
    }
  }
  set capture_pin ""
  set clock_pin [get_property $path_end endpoint_clock_pin]
  if {$clock_pin ne "" && $clock_pin ne "NULL"} {
    set capture_pin [plain [get_full_name $clock_pin]]
  }
  list $points $cells $wire $capture_pin
}

# Classes
# For each class: its worst path, and the worst slack of every endpoint that it reaches
proc search {side} {
  set classes {}
  set endpoints {}
  dict for {group pins} $::start_groups {
    set path_ends [find_timing_paths -from $pins -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
    set worst_index {}
    set index 0
    foreach path_end $path_ends {
      set end_pin [get_property $path_end endpoint]
      set class [class_of $group [end_kind $end_pin] [clock_name [get_property $path_end startpoint_clock]] \
        [clock_name [get_property $path_end endpoint_clock]]]
      set slack [get_property $path_end slack]
      set end_name [get_full_name $end_pin]
      if {![dict exists $endpoints $class $end_name] || $slack < [dict get $endpoints $class $end_name]} {
        dict set endpoints $class $end_name $slack
      }
      if {![dict exists $worst_index $class] || $slack < [lindex [dict get $worst_index $class] 1]} {
        dict set worst_index $class [list $index $slack]
      }
      incr index
    }
    dict for {class entry} $worst_index {
      lassign $entry at slack
      if {[dict exists $classes $class] && [dict get $classes $class worst] <= $slack} continue
      set path_end [lindex $path_ends $at]
      lassign [path_detail $path_end] points cells wire capture_pin
      dict set classes $class [dict create worst $slack points $points cells $cells wire $wire \
        start [plain [get_full_name [get_property $path_end startpoint]]] \
        end [plain [get_full_name [get_property $path_end endpoint]]] \
        capture_pin $capture_pin role [$path_end check_role]]
    }
  }
  set near_limit [expr {$side eq "max" ? 50.0 : 25.0}]
  dict for {class slacks} $endpoints {
    set near 0
    foreach slack [dict values $slacks] {
      if {$slack < $near_limit} {
        incr near
      }
    }
    dict set classes $class ends [dict size $slacks]
    dict set classes $class near $near
  }
  return $classes
}

# Clock arrival at a launch or capture pin, read once no path is held
proc clock_arrival {pin_name side} {
  if {$pin_name eq ""} {
    return ""
  }
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    return ""
  }
  get_property $pin arrival_${side}_rise
}

proc launch_clock_pin {start} {
  set inst_name [regsub {/[^/]*$} $start {}]
  if {$inst_name eq $start} {
    return ""
  }
  foreach pin_name {CLK clk} {
    if {[sta::find_pin $inst_name/$pin_name] ne "NULL"} {
      return $inst_name/$pin_name
    }
  }
  return ""
}

proc write_classes {side classes file_name} {
  set report [open $file_name w]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set near_limit [expr {$side eq "max" ? 50 : 25}]
  puts $report "$check at $::corner, func mode, worst path of each class (ps)"
  puts $report [format "worst %s slack: %.2f ps here, %.2f ps in the sign-off run" $check [worst_slack -$side] \
    [dict get $::signoff_worst $side]]
  puts $report "ends: endpoints of the class, <$near_limit: those with less slack than that,"
  puts $report "cells and bufs: cells on the data path and the buffers among them, launch and capture:"
  puts $report "clock arrival at the launch and capture pins, clk_q: launch pin to first output"
  puts $report ""
  puts $report [format "%-30s %6s %5s %7s %5s %4s %7s %7s %6s %6s  %s" class ends \
    "<$near_limit" slack cells bufs launch capture clk_q wire "largest cells"]
  set ordered [lsort -real -index 1 [lmap {class data} $classes { list $class [dict get $data worst] }]]
  set details {}
  set pairs 0
  set pairs_left {}
  foreach entry $ordered {
    set class [lindex $entry 0]
    set data [dict get $classes $class]
    if {[string match between* $class] && [incr pairs] > 8} {
      lappend pairs_left [dict get $data worst]
      continue
    }
    set cells [dict get $data cells]
    set buffers 0
    set holds 0
    foreach cell $cells {
      lassign $cell inst master delay
      if {[is_buffer_master $master]} {
        incr buffers
      }
      if {[is_hold_buffer $inst]} {
        incr holds
      }
    }
    set launch_side [expr {$side eq "max" ? "max" : "min"}]
    set capture_side [expr {$side eq "max" ? "min" : "max"}]
    set launch [clock_arrival [launch_clock_pin [dict get $data start]] $launch_side]
    set capture [clock_arrival [dict get $data capture_pin] $capture_side]
    set clock_to_output "-"
    if {$launch ne ""} {
      set clock_to_output [format %.1f [expr {[lindex [dict get $data points] 0 3] - $launch}]]
      set launch [format %.1f $launch]
    }
    if {$capture ne ""} {
      set capture [format %.1f $capture]
    }
    set largest [lrange [lsort -real -decreasing -index 2 $cells] 0 2]
    set largest_text [join [lmap cell $largest {
      format "%s %.0f" [regsub {_ASAP7_75t} [lindex $cell 1] {}] [lindex $cell 2]
    }] ", "]
    if {$holds} {
      append largest_text "; $holds hold buffers"
    }
    puts $report [format "%-30s %6d %5d %7.1f %5d %4d %7s %7s %6s %6.1f  %s" $class [dict get $data ends] \
      [dict get $data near] [dict get $data worst] [llength $cells] $buffers \
      [expr {$launch eq "" ? "-" : $launch}] [expr {$capture eq "" ? "-" : $capture}] $clock_to_output \
      [dict get $data wire] $largest_text]
    lappend details "" "$class: [dict get $data start] -> [dict get $data end] ([dict get $data role])"
    foreach point [dict get $data points] {
      lassign $point pin inst master arrival direction
      lappend details [format "  %8.1f  %-6s %-24s %s" $arrival $direction $master $pin]
    }
  }
  if {[llength $pairs_left]} {
    puts $report [format "%d more pairs of units, worst %.1f" [llength $pairs_left] [lindex $pairs_left 0]]
  }
  puts $report ""
  puts $report "paths, arrival at each pin (ps)"
  puts $report [join $details \n]
  close $report
}

set report_files {}
foreach side $sides {
  set started [clock seconds]
  set classes [search $side]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set file_name $out_dir/timing_classes_${corner}_$check.rpt
  write_classes $side $classes $file_name
  lappend report_files $file_name
  puts "$check at $corner: [dict size $classes] classes in [expr {[clock seconds] - $started}] s"

  # The timer's own report of the five tightest classes
  set paths_file $out_dir/timing_classes_${corner}_${check}_paths.rpt
  close [open $paths_file w]
  set ordered [lsort -real -index 1 [lmap {class data} $classes { list $class [dict get $data worst] }]]
  foreach entry [lrange $ordered 0 4] {
    set data [dict get $classes [lindex $entry 0]]
    set start [dict get $data start]
    if {[string first / $start] < 0} {
      set from [get_ports $start]
    } else {
      set from [sta::find_instance [regsub {/[^/]*$} $start {}]]
    }
    set channel [open $paths_file a]
    puts $channel "class [lindex $entry 0]"
    close $channel
    report_checks -path_delay $side -from $from -to [sta::find_pin [dict get $data end]] \
      -format full_clock_expanded -fields {cap slew fanout} -digits 1 >> $paths_file
  }
}

# Hold buffers
# Hold repair names its buffers holdN and the flow's hold padding hold_pad. Each is placed by
# the unit and pin kind of what it finally drives, and by its region of the floorplan.
if {$corner eq "SS"} {
  set columns {}
  set band_bottom 0
  set pin_boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set name [plain [$inst getName]]
    if {[unit_of $name] eq "banks"} {
      dict set columns [$box xMin] [list [$box xMin] [$box xMax]]
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    }
    set pins_box {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin_box [$iterm getBBox]
      if {$pins_box eq ""} {
        set pins_box [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
      } else {
        lassign $pins_box x0 y0 x1 y1
        set pins_box [list [expr {min($x0, [$pin_box xMin])}] [expr {min($y0, [$pin_box yMin])}] \
          [expr {max($x1, [$pin_box xMax])}] [expr {max($y1, [$pin_box yMax])}]]
      }
    }
    lappend pin_boxes $pins_box
  }
  set columns [lsort -integer -index 0 [dict values $columns]]
  if {[llength $columns] != 4} {
    fail "[llength $columns] bank columns found, 4 expected"
  }
  lassign $columns column_0 column_1 column_2 column_3
  set near_pin_um 5.0

  proc region_of {x y} {
    upvar #0 column_0 c0 column_1 c1 column_2 c2 column_3 c3 band_bottom band
    if {$y >= $band} {
      if {$x < [lindex $c0 1]} { return "north band, west pin strip" }
      if {$x > [lindex $c3 0]} { return "north band, east pin strip" }
      return "north band"
    }
    if {$x < [lindex $c1 0] && $x > [lindex $c0 1]} { return "west channel" }
    if {$x < [lindex $c3 0] && $x > [lindex $c2 1]} { return "east channel" }
    return "bank columns and centre"
  }

  proc final_sinks {inst} {
    set sinks {}
    set pending [list $inst]
    set seen {}
    while {[llength $pending]} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$current getName]]} continue
      dict set seen [$current getName] 1
      set net [output_net $current]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        lappend sinks [list port [$bterm getName] ""]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set name [plain [$load getName]]
        set master [[$load getMaster] getName]
        if {[unit_of $name] eq "" && [is_buffer_master $master]} {
          lappend pending $load
        } else {
          lappend sinks [list inst $name [[$iterm getMTerm] getName] [$load getMaster]]
        }
      }
    }
    return $sinks
  }

  set by_master {}
  set by_unit {}
  set by_kind {}
  set by_region {}
  set by_region_kind {}
  set near_pins {0 0.0}
  set total {0 0.0}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![is_hold_buffer $name]} continue
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lassign [$inst getLocation] x y
    set x [expr {($x + [$master getWidth] / 2.0)}]
    set y [expr {($y + [$master getHeight] / 2.0)}]
    set sinks [final_sinks $inst]
    set kinds {}
    set unit ""
    foreach sink $sinks {
      lassign $sink type sink_name pin sink_master
      set sink_unit [unit_of $sink_name]
      if {$type eq "port"} {
        set kind "output port"
        set sink_unit ports
      } elseif {[$sink_master isBlock]} {
        set kind "SRAM input"
      } elseif {[string match ICG* [$sink_master getName]]} {
        set kind "clock gate enable"
      } elseif {![$sink_master isSequential]} {
        set kind "logic input"
        set sink_unit "(logic)"
      } elseif {$pin eq "SI"} {
        set kind "register scan input (SI)"
      } else {
        set kind "register data ($pin)"
      }
      dict set kinds $kind 1
      if {$unit eq ""} {
        set unit $sink_unit
      }
    }
    set kind [expr {[dict size $kinds] == 1 ? [lindex [dict keys $kinds] 0] : "mixed"}]
    if {$unit eq ""} {
      set unit "(logic)"
    }
    set distance 1e9
    foreach box $pin_boxes {
      lassign $box x0 y0 x1 y1
      set dx [expr {max($x0 - $x, 0, $x - $x1)}]
      set dy [expr {max($y0 - $y, 0, $y - $y1)}]
      set distance [expr {min($distance, hypot($dx, $dy) / $dbu)}]
    }
    set region [region_of $x $y]
    foreach {table key} [list by_master [$master getName] by_unit $unit by_kind $kind \
      by_region $region by_region_kind "$region: $kind" total all] {
      set row [expr {[dict exists [set $table] $key] ? [dict get [set $table] $key] : {0 0.0}}]
      dict set $table $key [list [expr {[lindex $row 0] + 1}] [expr {[lindex $row 1] + $area}]]
    }
    if {$distance <= $near_pin_um} {
      set near_pins [list [expr {[lindex $near_pins 0] + 1}] [expr {[lindex $near_pins 1] + $area}]]
    }
  }
  set report [open $out_dir/timing_classes_hold_buffers.rpt w]
  lassign [dict get $total all] count area
  puts $report [format "hold buffers: %d, %.2f um2 (names holdN and hold_pad*)" $count $area]
  puts $report [format "within %.1f um of an SRAM signal pin: %d, %.2f um2" $near_pin_um {*}$near_pins]
  foreach {title table} {"cell" by_master "unit of the pin served" by_unit "pin kind" by_kind "region" by_region
    "region and pin kind" by_region_kind} {
    puts $report ""
    puts $report [format "%-56s %7s %9s" $title count um2]
    set rows [lmap {key row} [set $table] { list $key [lindex $row 0] [lindex $row 1] }]
    foreach entry [lsort -integer -decreasing -index 1 $rows] {
      puts $report [format "%-56s %7d %9.2f" {*}$entry]
    }
  }
  puts $report ""
  puts $report [format "regions: bank columns at x = %s um, north band from y = %.2f um" \
    [join [lmap column $columns { format "%.2f-%.2f" [expr {[lindex $column 0] / double($dbu)}] [expr {[lindex $column 1] / double($dbu)}] }] ", "] \
    [expr {$band_bottom / double($dbu)}]]
  close $report
  lappend report_files $out_dir/timing_classes_hold_buffers.rpt
}

foreach file_name $report_files {
  puts [exec head -n 40 $file_name]
}
