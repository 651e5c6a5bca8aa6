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
# difference between the modes. The scan inputs' own arcs come from a model with the enable at 1
# (below).
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]

set model $::env(STAGE_OUTPUT)
set library $::env(HANDOFF_NAME)_$::env(HANDOFF_CORNER)
write_timing_model -library_name $library -cell_name $::env(HANDOFF_NAME) $model

# Ports bounded with -ignore_clock_latency
# The resets, and the scan enable where it reaches cfg_clk registers, are bounded with set_max_delay
# -ignore_clock_latency, which the model writer does not follow: it takes the tree's latency off
# their setup arcs. For each such port a second model is written with the registers that end its
# bounded paths at zero latency, and only that port's arcs to the bounded clocks are taken from it.
# A port's arcs to its other clocks stay those of the first model: the zero latencies of other
# ports' registers, or of its own bounded registers, must not reach them. (Release 1.2 took the
# whole pin from one model with every bounded register at zero latency, so that scan_en's setup
# to clk was judged at a clk synchronizer's first stage without its clock latency, 84 ps too
# strict at SS.)
set bounded {}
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
    set capture_pins {}
    foreach end [find_timing_paths -from $port -to $clock -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1] {
      lappend capture_pins [get_property $end endpoint_clock_pin]
    }
    dict set bounded $name [get_name $clock] [lsort -unique $capture_pins]
  }
}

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

# The timing groups of a pin group, each with its related pin
proc timing_groups {group} {
  set found {}
  set first -1
  foreach index [lsearch -all -exact $group "      timing() \{"] {
    set last [lsearch -exact -start $index $group "      \}"]
    set related {}
    foreach line [lrange $group $index $last] {
      if {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} break
    }
    if {$related eq {}} {
      error "a timing group without a related pin: [lindex $group $index+1]"
    }
    lappend found [list $index $last $related]
  }
  return $found
}

# A pin group of the model in lines, with its timing groups toward the clocks in related (all of
# them for "*") taken from other_lines, another model of the same block. The templates of the taken
# groups are matched by contents in lines, or added to it.
proc take_groups {lines model other_lines other_model port related} {
  set other_templates [templates $other_lines]
  set header "    pin(\"$port\") \{"
  lassign [group_range $other_lines $header $other_model] first last
  set other_group [lrange $other_lines $first $last]

  set taken {}
  set taken_related {}
  foreach entry [timing_groups $other_group] {
    lassign $entry group_first group_last group_related
    if {$related ne "*" && $group_related ni $related} continue
    lappend taken_related $group_related
    set group [join [lrange $other_group $group_first $group_last] \n]
    set ours [templates $lines]
    set names {}
    dict for {name template} $ours {
      dict set names [lindex $template 2] $name
    }
    set renames {}
    foreach template [lsort -unique [regexp -all -inline {\(template_\d+\)} $group]] {
      set template [string trim $template ()]
      set body [lindex [dict get $other_templates $template] 2]
      if {[dict exists $names $body]} {
        set match [dict get $names $body]
      } else {
        set match template_[expr {[tcl::mathfunc::max {*}[lmap name [dict keys $ours] { string range $name 9 end }]] + 1}]
        set after [tcl::mathfunc::max {*}[lmap template [dict values $ours] { lindex $template 1 }]]
        set lines [linsert $lines $after+1 "  lu_table_template($match) \{" {*}$body "  \}"]
        set ours [templates $lines]
        dict set names $body $match
      }
      lappend renames "($template)" "($match)"
    }
    lappend taken {*}[split [string map $renames $group] \n]
  }
  if {$taken eq {}} {
    error "$other_model has no arc of $port toward [expr {$related eq "*" ? "any clock" : [join $related {, }]}]"
  }

  # The pin group in lines with its groups toward the taken clocks replaced
  lassign [group_range $lines $header $model] first last
  set group [lrange $lines $first $last]
  set kept {}
  set previous 0
  set inserted 0
  foreach entry [timing_groups $group] {
    lassign $entry group_first group_last group_related
    lappend kept {*}[lrange $group $previous $group_first-1]
    if {$related eq "*" || $group_related in $related} {
      if {$related eq "*" && $group_related ni $taken_related} {
        error "$other_model has no arc of $port toward $group_related, which $model has"
      }
      if {!$inserted} {
        lappend kept {*}$taken
        set inserted 1
      }
    } else {
      lappend kept {*}[lrange $group $group_first $group_last]
    }
    set previous [expr {$group_last + 1}]
  }
  if {!$inserted} {
    set closing [lrange $group $previous end]
    lappend kept {*}[lrange $closing 0 end-1] {*}$taken [lindex $closing end]
  } else {
    lappend kept {*}[lrange $group $previous end]
  }
  return [lreplace $lines $first $last {*}$kept]
}

set lines [read_lines $model]
dict for {port clocks} $bounded {
  set pins [concat {*}[dict values $clocks]]
  puts "$port bounded toward [join [dict keys $clocks] {, }] without clock latency: [llength $pins] registers"
  set_clock_latency 0 $pins
  set bounded_model $model.bounded
  write_timing_model -library_name $library -cell_name $::env(HANDOFF_NAME) $bounded_model
  unset_clock_latency $pins
  set lines [take_groups $lines $model [read_lines $bounded_model] $bounded_model $port [dict keys $clocks]]
  file delete $bounded_model
}

# Scan inputs
# A scan input is timed only in the shift mode, where the scan enable is held at 1. The scan
# flops' checks on their scan input depend on it: where the data input is constant too, as on a
# spare flop whose D is tied low, the library's check for that state (setup of SI when !D * SE)
# replaces the unconditional one, which the free enable keeps (on the block at SS, 17.0 against
# 27.9 ps at the head of chain 7). Each scan input's arcs are therefore taken from a model written
# with the scan enable at 1.
set_case_analysis 1 [get_ports scan_en]
set shift_model $model.shift
write_timing_model -library_name $library -cell_name $::env(HANDOFF_NAME) $shift_model
unset_case_analysis [get_ports scan_en]
set shift_lines [read_lines $shift_model]
set scan_inputs [lsort -dictionary [lmap port [get_ports scan_in*] { get_full_name $port }]]
if {$scan_inputs eq {}} {
  error "the block has no scan input"
}
foreach port $scan_inputs {
  set lines [take_groups $lines $model $shift_lines $shift_model $port *]
}
puts "scan inputs with their arcs from the model at scan_en = 1: [llength $scan_inputs]"
file delete $shift_model

set file [open $model w]
puts $file [join $lines \n]
close $file
