source [file join [file dirname [info script]] handoff_liberty.tcl]

foreach input {GATE_INPUTS_APART GATE_INPUTS_TOGETHER} {
  if {![info exists ::env($input)] || $::env($input) eq ""} {
    error "handoff: $input is not set"
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)

set design $::env(DESIGN_NAME)
set corner $::env(CORNER)
set mode $::env(MODE)
set view ${mode}_$corner
set work $::env(WORK_DIR)
tee -variable log [list read_sdc $::env(HANDOFF_SDC)]
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $log]
if {[llength $warnings]} {
  error "handoff: [llength $warnings] warnings while reading $::env(HANDOFF_SDC): [lindex $warnings 0]"
}
read_spef $::env(HANDOFF_SPEF)

# The mode holds the scan enable by case analysis, and a constant input gets
# no arc. It is set free here, so that the view times its switching between
# shift and capture as the top must.
foreach name $::env(FREE_INPUTS) {
  unset_case_analysis [get_ports $name]
  puts "handoff: $name left free of case analysis in the $view view"
}

write_timing_model -library_name ${design}_$view -cell_name $design $work/${design}_$view.lib
report_clock_min_period

# model with the inputs of each gate timed apart
eval $::env(GATE_INPUTS_APART)
write_timing_model -library_name ${design}_$view -cell_name $design $work/${design}_${view}_apart.lib
eval $::env(GATE_INPUTS_TOGETHER)

# asynchronous reset inputs
# The writer times these inputs as synchronous ones and folds the clock
# insertion into their setup. The constraints bound them instead with a
# maximum delay from the pin that ignores clock latency, so their setup
# tables are written again from that bound: the delay from the pin to the
# synchronizer with its setup, at each input slew of the table, and the same
# for every clock slew.
set source [open $::env(HANDOFF_SDC)]
set constraints [read $source]
close $source
set bounds {}
foreach {line bound name} [regexp -all -inline -line \
  {^[ \t]*set_max_delay[ \t]+(\S+)[ \t]+-ignore_clock_latency[ \t]+-from[ \t]+\[get_ports[ \t]+\{?([^\]\}]+?)\}?\][ \t]*$} $constraints] {
  dict set bounds $name $bound
}
if {![dict size $bounds]} {
  error "handoff: $::env(HANDOFF_SDC) bounds no input with a maximum delay"
}

set handle [open $work/${design}_$view.lib]
set text [read $handle]
close $handle
set library [liberty_read $work/${design}_$view.lib]
set pins [liberty_pins [lindex [liberty_groups $library cell] 0]]

proc table_values {rows} {
  set lines [lmap row $rows { string cat \" [join [lmap value $row { format %.2f $value }] ,] \" }]
  return "values([join $lines ",\\\n "]);"
}

# first and last character of the values of one constraint table in the text
proc values_span {text name related type edge} {
  set start [string first "pin(\"$name\")" $text]
  if {$start < 0} {
    error "handoff: no pin $name in the model"
  }
  set end [string first "pin(\"" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set at [string first "timing()" $text $start]
  while {$at >= 0 && $at < $end} {
    set next [string first "timing()" $text [expr {$at + 1}]]
    if {$next < 0 || $next > $end} {
      set next $end
    }
    set group [string range $text $at $next]
    if {[string first "related_pin : \"$related\";" $group] >= 0 && [string first "timing_type : $type;" $group] >= 0} {
      set table [string first "${edge}_constraint(" $text $at]
      set open [string first "values(" $text $table]
      set close [string first ");" $text $open]
      if {$table < 0 || $open < 0 || $close < 0 || $close > $next} {
        error "handoff: the ${edge}_constraint values of the $type arc of $name are not where the writer puts them"
      }
      return [list $open [expr {$close + 1}]]
    }
    set at $next
  }
  error "handoff: $name has no $type arc to $related where the writer puts it"
}

dict for {name bound} $bounds {
  set port [get_ports $name]
  set setup {}
  foreach timing [liberty_groups [dict get $pins $name] timing] {
    if {[liberty_attribute $timing timing_type] eq "setup_rising"} {
      lappend setup $timing
    }
  }
  if {[llength $setup] != 1} {
    error "handoff: $name has [llength $setup] setup arcs in the $view view, expected one"
  }
  set related [liberty_attribute [lindex $setup 0] related_pin]
  set written {}
  foreach edge {rise fall} {
    set tables [liberty_groups [lindex $setup 0] ${edge}_constraint]
    if {[llength $tables] != 1} {
      error "handoff: $name has no ${edge}_constraint table"
    }
    set indexes [liberty_indexes $library [lindex $tables 0]]
    if {![dict exists $indexes constrained_pin_transition]} {
      error "handoff: the ${edge}_constraint table of $name has no input slew index"
    }
    set row {}
    foreach slew [dict get $indexes constrained_pin_transition] {
      set_input_transition $slew $port
      set slack [get_property $port slack_max_$edge]
      if {$slack eq "INF" || $slack < 0} {
        error "handoff: the bound of $bound ps from $name has slack $slack at $slew ps input slew"
      }
      lappend row [expr {$bound - $slack}]
    }
    set count [expr {[dict exists $indexes related_pin_transition] ? [llength [dict get $indexes related_pin_transition]] : 1}]
    if {[lindex [dict keys $indexes] 0] eq "constrained_pin_transition"} {
      set rows [lmap value $row { lrepeat $count $value }]
    } else {
      set rows [lrepeat $count $row]
    }
    set text [string replace $text {*}[values_span $text $name $related setup_rising $edge] [table_values $rows]]
    lappend written [format "%s %.2f" $edge [lindex $row 0]]
  }
  set_input_transition 0 $port
  puts "handoff: $name setup in the $view view is the delay to its synchronizer under the $bound ps bound, [join $written {, }] ps at zero slew"
}

# inputs into one gate on two of its pins
# The timer counts two inputs of a gate that carry one signal as switching
# together, and the writer can charge far more for it than the block's timing
# does. rstc_req_valid reaches the domain multiplexers of the reset controller
# directly and through an inverter, and its setup came out 13.5 ps above the
# block's timing on one edge at SS. Each input whose tables change in the
# model written with the gate inputs apart has its setup and hold shifted,
# column by column of input slew, to the block's own timing at the smallest
# clock slew, which keeps the writer's dependence on the clock slew.
proc constraint_tables {pin} {
  set tables {}
  foreach timing [liberty_groups $pin timing] {
    set type [liberty_attribute $timing timing_type]
    if {$type ni {setup_rising hold_rising}} continue
    foreach edge {rise fall} {
      foreach table [liberty_groups $timing ${edge}_constraint] {
        dict set tables [list [liberty_attribute $timing related_pin] $type $edge] $table
      }
    }
  }
  return $tables
}
set apart [liberty_read $work/${design}_${view}_apart.lib]
set apart_pins [liberty_pins [lindex [liberty_groups $apart cell] 0]]
set joined {}
dict for {name pin} $pins {
  if {[dict exists $bounds $name]} continue
  set tables [constraint_tables $pin]
  set alone [expr {[dict exists $apart_pins $name] ? [constraint_tables [dict get $apart_pins $name]] : {}}]
  dict for {key table} $tables {
    if {![dict exists $alone $key] || [liberty_attribute $table values] ne [liberty_attribute [dict get $alone $key] values]} {
      dict set joined $name $tables
      break
    }
  }
}

# The figures are taken as the writer takes them, from an ideal clock edge at
# the port and without the clock uncertainty, which the top adds itself.
set clock_of_pin {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_pin [get_full_name $source] $clock
  }
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set largest {0.0 none}
dict for {name tables} $joined {
  set port [get_ports $name]
  set add {}
  foreach related [lsort -unique [lmap key [dict keys $tables] { lindex $key 0 }]] {
    if {![dict exists $clock_of_pin $related]} {
      error "handoff: the arcs of $name are related to $related, which is no clock port"
    }
    set_input_delay 0 -clock [dict get $clock_of_pin $related] {*}$add $port
    set add -add_delay
  }
  set slews {}
  dict for {key table} $tables {
    set indexes [liberty_indexes $library $table]
    if {![dict exists $indexes constrained_pin_transition]} {
      error "handoff: a [lindex $key 1] table of $name has no input slew index"
    }
    if {[dict exists $indexes related_pin_transition] && [lindex [dict get $indexes related_pin_transition] 0] != 0} {
      error "handoff: the clock slew index of $name does not start at zero"
    }
    lappend slews {*}[dict get $indexes constrained_pin_transition]
  }
  set figures {}
  foreach slew [lsort -real -unique $slews] {
    set_input_transition $slew $port
    dict for {key table} $tables {
      lassign $key related type edge
      set clock [dict get $clock_of_pin $related]
      set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
      set paths [find_timing_paths -${edge}_from $port -path_delay $delay -path_group [get_name $clock] -group_path_count 1]
      if {![llength $paths]} {
        error "handoff: $name has a $type arc to $related but no such path in the block"
      }
      set slack [get_property [lindex $paths 0] slack]
      dict set figures $key $slew [expr {$type eq "setup_rising" ? [get_property $clock period] - $slack : -$slack}]
    }
  }
  set_input_transition 0 $port

  set shown {}
  dict for {key table} $tables {
    lassign $key related type edge
    set indexes [liberty_indexes $library $table]
    set rows [lmap row [lindex [liberty_attribute $table values] 0] { liberty_numbers $row }]
    set by_row [expr {[dict size $indexes] > 1 && [lindex [dict keys $indexes] 0] eq "constrained_pin_transition"}]
    set shift {}
    set position 0
    foreach slew [dict get $indexes constrained_pin_transition] {
      set writer [expr {$by_row ? [lindex $rows $position 0] : [lindex $rows 0 $position]}]
      lappend shift [expr {[dict get $figures $key $slew] - $writer}]
      incr position
    }
    set shifted {}
    set position 0
    foreach row $rows {
      if {$by_row} {
        set offset [lindex $shift $position]
        lappend shifted [lmap value $row { expr {$value + $offset} }]
      } else {
        lappend shifted [lmap value $row offset $shift { expr {$value + $offset} }]
      }
      incr position
    }
    set text [string replace $text {*}[values_span $text $name $related $type $edge] [table_values $shifted]]
    set change [lindex $shift 0]
    lappend shown [format "%s %s %+.2f" [lindex [split $type _] 0] $edge $change]
    if {abs($change) > [lindex $largest 0]} {
      set largest [list [expr {abs($change)}] [format "%s %s %s %+.2f ps" $name [lindex [split $type _] 0] $edge $change]]
    }
  }
  puts "$name in the $view view, changed to the block's timing at zero slew: [join $shown {, }] ps"
}
puts "handoff: [dict size $joined] inputs reach one gate on two pins, their setup and hold in the $view view\
  follow the block's timing, largest change [lindex $largest 1]"

set target [open $::env(HANDOFF_DIR)/${design}_$view.lib w]
puts -nonewline $target $text
close $target
