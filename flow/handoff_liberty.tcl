# Timing model of the routed block at one corner

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(HANDOFF_SPEF)

# Constraints
# The functional constraints without the input drivers. Their budgets ask for arrivals, so the
# parasitics are read again once the loads are set.
set ::clock_tree_built 1
set ::timing_model_views 1
read_sdc $::env(FUNC_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Scan ports
# One model serves both modes, so it holds the scan ports' arcs too. The scan enable is left free,
# which keeps both the functional and the scan checks of every scan flop, and the cuts of the
# functional mode on the scan ports are lifted. Arcs do not depend on the clock periods, the other
# difference between the modes.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]

set model $::env(STAGE_OUTPUT)
set library $::env(DESIGN_TOP)_$::env(HANDOFF_CORNER)
write_timing_model -library_name $library -cell_name $::env(DESIGN_TOP) $model

# Ports bounded with -ignore_clock_latency
# The resets, and the scan enable where it reaches cfg_clk registers, are bounded with set_max_delay
# -ignore_clock_latency, which the model writer does not follow: it takes the tree's latency off
# their setup arcs. A second model is written with the registers that end those paths at zero
# latency, and the pins of those ports are taken from it. Only those pins, since the zero latency
# also reaches other ports' arcs and the clock tree arcs.
set bounded_ports {}
set capture_pins {}
foreach port [all_inputs] {
  if {[get_property $port is_clock]} continue
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    set kinds [lmap end [find_timing_paths -from $port -to $clock -path_delay max -group_path_count 1 \
      -endpoint_path_count 1] { $end is_path_delay }]
    if {1 ni $kinds} continue
    # One arc of the model holds a port's checks against one clock, with or without the latency.
    if {0 in $kinds} {
      error "$name reaches [get_name $clock] both under a path delay and without one"
    }
    foreach end [find_timing_paths -from $port -to $clock -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1] {
      lappend capture_pins [get_property $end endpoint_clock_pin]
    }
    lappend bounded_ports $name
  }
}
set bounded_ports [lsort -unique $bounded_ports]
puts "Ports bounded without clock latency: $bounded_ports, [llength [lsort -unique $capture_pins]] registers"
set_clock_latency 0 [lsort -unique $capture_pins]
set bounded_model $model.bounded
write_timing_model -library_name $library -cell_name $::env(DESIGN_TOP) $bounded_model

proc read_lines {file_name} {
  set file [open $file_name]
  set lines [split [read -nonewline $file] \n]
  close $file
  return $lines
}

# First and last line of the group that opens with header and closes at its indentation
proc group_range {lines header file_name} {
  set first [lsearch -exact $lines $header]
  if {$first < 0} {
    error "$file_name has no group '[string trim $header]'"
  }
  regexp {^( *)} $header -> indent
  return [list $first [lsearch -exact -start $first $lines "$indent\}"]]
}

# Table templates of a model: name, first and last line, and the lines inside
proc templates {lines} {
  set found {}
  foreach first [lsearch -all -regexp $lines {^  lu_table_template\(\w+\) \{$}] {
    regexp {\((\w+)\)} [lindex $lines $first] -> name
    set last [lsearch -exact -start $first $lines "  \}"]
    dict set found $name [list $first $last [lrange $lines $first+1 $last-1]]
  }
  return $found
}

set lines [read_lines $model]
set bounded_lines [read_lines $bounded_model]
set bounded_templates [templates $bounded_lines]
foreach port $bounded_ports {
  set header "    pin(\"$port\") \{"
  lassign [group_range $bounded_lines $header $bounded_model] first last
  set group [join [lrange $bounded_lines $first $last] \n]

  # The two models number their templates apart, so each template that the pin names is matched
  # by its contents, or added.
  set ours [templates $lines]
  set names {}
  dict for {name entry} $ours {
    dict set names [lindex $entry 2] $name
  }
  set renames {}
  foreach template [lsort -unique [regexp -all -inline {\(template_\d+\)} $group]] {
    set template [string trim $template ()]
    set body [lindex [dict get $bounded_templates $template] 2]
    if {[dict exists $names $body]} {
      set match [dict get $names $body]
    } else {
      set match template_[expr {[tcl::mathfunc::max {*}[lmap name [dict keys $ours] { string range $name 9 end }]] + 1}]
      set after [tcl::mathfunc::max {*}[lmap entry [dict values $ours] { lindex $entry 1 }]]
      set lines [linsert $lines $after+1 "  lu_table_template($match) \{" {*}$body "  \}"]
      set ours [templates $lines]
      dict set names $body $match
    }
    lappend renames "($template)" "($match)"
  }
  set group [split [string map $renames $group] \n]

  lassign [group_range $lines $header $model] first last
  set lines [lreplace $lines $first $last {*}$group]
}
set file [open $model w]
puts $file [join $lines \n]
close $file
file delete $bounded_model
