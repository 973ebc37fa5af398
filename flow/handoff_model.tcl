source [file join [file dirname [info script]] handoff_liberty.tcl]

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
  set written {}
  foreach edge {rise fall} {
    set start [string first "pin(\"$name\")" $text]
    set arc [string first "timing_type : setup_rising;" $text $start]
    set next_pin [string first "pin(\"" $text [expr {$start + 1}]]
    if {$start < 0 || $arc < 0 || ($next_pin >= 0 && $arc > $next_pin)} {
      error "handoff: the setup arc of $name is not where the writer puts it"
    }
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
    set table [string first "${edge}_constraint(" $text $arc]
    set open [string first "values(" $text $table]
    set close [string first ");" $text $open]
    if {$table < 0 || $open < 0 || $close < 0 || ($next_pin >= 0 && $close > $next_pin)} {
      error "handoff: the ${edge}_constraint values of $name are not where the writer puts them"
    }
    set text [string replace $text $open [expr {$close + 1}] [table_values $rows]]
    lappend written [format "%s %.2f" $edge [lindex $row 0]]
  }
  set_input_transition 0 $port
  puts "handoff: $name setup in the $view view is the delay to its synchronizer under the $bound ps bound, [join $written {, }] ps at zero slew"
}

set target [open $::env(HANDOFF_DIR)/${design}_$view.lib w]
puts -nonewline $target $text
close $target
