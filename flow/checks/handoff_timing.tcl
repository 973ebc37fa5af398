source [file join [file dirname [info script]] .. handoff_liberty.tcl]

foreach input {DESIGN_NAME FINAL_DB HANDOFF_DIR MODE CORNER LIB_FILES TOLERANCE_PS} {
  if {![info exists ::env($input)] || $::env($input) eq ""} {
    error "handoff timing: $input is not set"
  }
}
set design $::env(DESIGN_NAME)
set view $::env(MODE)_$::env(CORNER)
set tolerance $::env(TOLERANCE_PS)
set sdc $::env(HANDOFF_DIR)/${design}_$::env(MODE).sdc
set model $::env(HANDOFF_DIR)/${design}_$view.lib
set spef $::env(HANDOFF_DIR)/$design.spef
set free [expr {[info exists ::env(FREE_INPUTS)] ? $::env(FREE_INPUTS) : {}}]
foreach file [list $::env(FINAL_DB) $sdc $model $spef] {
  if {![file readable $file]} {
    error "handoff timing: $file is missing"
  }
}

set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}
proc first_of {names} {
  if {[llength $names] == 0} {
    return ""
  }
  if {[llength $names] > 5} {
    return " ([join [lrange $names 0 4] ", "] and [expr {[llength $names] - 5}] more)"
  }
  return " ([join $names ", "])"
}
proc ps {value} {
  if {![string is double -strict $value]} {
    return $value
  }
  format %.2f $value
}

# routed block at the view's corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)
tee -variable log [list read_sdc $sdc]
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $log]
if {[llength $warnings]} {
  error "handoff timing: [llength $warnings] warnings while reading $sdc: [lindex $warnings 0]"
}
read_spef $spef
foreach name $free {
  unset_case_analysis [get_ports $name]
}

# figures the comparison takes from the constraints
set handle [open $sdc]
set constraints [read $handle]
close $handle
proc sdc_value {pattern what} {
  if {![regexp -line $pattern $::constraints -> value]} {
    error "handoff timing: no $what in $::sdc"
  }
  return $value
}
set setup_margin [sdc_value {^set_clock_uncertainty -setup (\S+) \[all_clocks\]$} "setup uncertainty on all clocks"]
set hold_margin [sdc_value {^set_clock_uncertainty -hold (\S+) \[all_clocks\]$} "hold uncertainty on all clocks"]
set load [sdc_value {^set_load (\S+) \[all_outputs\]$} "load on all outputs"]
set derate {}
foreach side {early late} {
  set cell [sdc_value "^set_timing_derate -$side (\\S+) -cell_delay\$" "$side cell derate"]
  set net [sdc_value "^set_timing_derate -$side (\\S+) -net_delay\$" "$side net derate"]
  if {$cell != $net} {
    error "handoff timing: $side derates of $cell on cells and $net on nets, so the delay arcs cannot be derated as one"
  }
  dict set derate $side $cell
}
set bounds {}
foreach {line bound name} [regexp -all -inline -line \
  {^[ \t]*set_max_delay[ \t]+(\S+)[ \t]+-ignore_clock_latency[ \t]+-from[ \t]+\[get_ports[ \t]+\{?([^\]\}]+?)\}?\][ \t]*$} $constraints] {
  dict set bounds $name $bound
}
set held {}
foreach {line name} [regexp -all -inline -line {^[ \t]*set_case_analysis[ \t]+\S+[ \t]+\[get_ports[ \t]+\{?([^\]\}]+?)\}?\]} $constraints] {
  if {$name ni $free} {
    lappend held $name
  }
}
set clock_of_port {}
set period {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
  dict set period [get_name $clock] [get_property $clock period]
}
set signal_ports {}
set block [ord::get_db_block]
foreach port [get_ports *] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} continue
  lappend signal_ports $port
}
set sram_clocks {}
foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] ni $sram_clocks} {
        lappend sram_clocks [get_name $clock]
      }
    }
  }
}

# model
set library [liberty_read $model]
set cells [liberty_groups $library cell]
if {[llength $cells] != 1} {
  error "handoff timing: $model holds [llength $cells] cells"
}
set pins [liberty_pins [lindex $cells 0]]
set arcs {}
dict for {name pin} $pins {
  set capacitance [expr {[liberty_has $pin capacitance] ? [liberty_attribute $pin capacitance] : 0.0}]
  set at [dict create related_pin_transition 0 constrained_pin_transition 0 input_net_transition 0 \
    total_output_net_capacitance [expr {$load + $capacitance}]]
  foreach timing [liberty_groups $pin timing] {
    set type [expr {[liberty_has $timing timing_type] ? [liberty_attribute $timing timing_type] : "combinational"}]
    set related [expr {[liberty_has $timing related_pin] ? [liberty_attribute $timing related_pin] : ""}]
    set rise {}
    set fall {}
    foreach kind {rise_constraint cell_rise} {
      foreach table [liberty_groups $timing $kind] { lappend rise [liberty_lookup $library $table $at] }
    }
    foreach kind {fall_constraint cell_fall} {
      foreach table [liberty_groups $timing $kind] { lappend fall [liberty_lookup $library $table $at] }
    }
    switch $type {
      rising_edge { set kind [expr {[liberty_has $timing sdf_cond] ? "early" : "late"}] }
      setup_rising { set kind setup }
      hold_rising { set kind hold }
      minimum_period { set kind period }
      min_pulse_width { set kind width }
      max_clock_tree_path { set kind tree_max }
      min_clock_tree_path { set kind tree_min }
      default { set kind $type }
    }
    dict set arcs $name $kind $related [dict create rise $rise fall $fall]
  }
}
# {related {rise values fall values}} of a pin's arcs of one kind
proc arcs_of {name kind} {
  expr {[dict exists $::arcs $name $kind] ? [dict get $::arcs $name $kind] : {}}
}
proc arc {name kind} {
  lindex [arcs_of $name $kind] 1
}
proc worst {arc edges how} {
  set values {}
  foreach edge $edges {
    lappend values {*}[dict get $arc $edge]
  }
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::$how {*}$values
}

# arcs each port must carry
set missing {}
set counts {}
foreach port $signal_ports {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {![dict exists $pins $name]} {
    lappend missing "$name (no pin)"
    continue
  }
  if {[dict exists $clock_of_port $name]} {
    set needed {period width tree_max tree_min}
    dict incr counts clocks
  } elseif {$name in $held} {
    set needed {}
    dict incr counts held
  } elseif {$direction eq "input" && [dict exists $bounds $name]} {
    set needed setup
    dict incr counts resets
    if {[llength [arcs_of $name hold]]} {
      lappend missing "$name (a hold arc)"
    }
  } elseif {$direction eq "input"} {
    set needed {setup hold}
    dict incr counts inputs
  } else {
    set needed {late early}
    dict incr counts outputs
  }
  foreach kind [dict keys [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]] {
    if {$kind ni {setup hold late early period width tree_max tree_min}} {
      lappend missing "$name ($kind arc)"
    }
  }
  foreach kind $needed {
    set entries [arcs_of $name $kind]
    if {![llength $entries]} {
      lappend missing "$name ($kind)"
    }
    dict for {related entry} $entries {
      if {![llength [concat [dict get $entry rise] [dict get $entry fall]]]} {
        lappend missing "$name ($kind to $related, no table)"
      } elseif {$kind in {setup hold late early} && ![dict exists $clock_of_port $related]} {
        lappend missing "$name ($kind to $related, no clock)"
      }
    }
  }
}
verdict arcs/$view [expr {![llength $missing] && [dict size $counts] > 0}] \
  "[join [lmap {kind count} $counts { string cat $count " " $kind }] {, }] in [file tail $model],\
  [llength $missing] arcs missing or out of place[first_of $missing][expr {[llength $held] ? ", [join $held {, }] held by case analysis" : ""}]"

# The slack of a port against one clock is taken from that clock's path
# group alone, so that paths under the exceptions between the clocks (such as
# scan_en into the other clock's flops) do not stand in for the arc.
proc port_slack {port clock delay {edge ""}} {
  set side [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
  set side [expr {$edge eq "" ? "-$side" : "-${edge}_$side"}]
  set paths [find_timing_paths $side $port -path_delay $delay -path_group $clock -group_path_count 1]
  if {![llength $paths]} {
    return INF
  }
  get_property [lindex $paths 0] slack
}
set timed {}
foreach port $signal_ports {
  set name [get_full_name $port]
  if {[dict exists $clock_of_port $name] || $name in $held || [dict exists $bounds $name]} continue
  set kinds [expr {[get_property $port direction] eq "input" ? {setup hold} : {late early}}]
  set related [lsort -unique [concat [dict keys [arcs_of $name [lindex $kinds 0]]] [dict keys [arcs_of $name [lindex $kinds 1]]]]]
  dict set timed $name [lmap pin $related {
    if {![dict exists $clock_of_port $pin]} continue
    set pin
  }]
}

# hold and setup margins at the port registers under the budgets
proc interface_of {name} {
  regsub {\[\d+\]$} $name "" base
  regsub {_(valid|ready|flit|data|domain)$} $base "" base
  return $base
}
set margins {}
dict for {name related} $timed {
  set port [get_ports $name]
  set key "[interface_of $name] [expr {[get_property $port direction] eq "input" ? "in" : "out"}]"
  foreach pin $related {
    set clock [dict get $clock_of_port $pin]
    foreach {side delay} {setup max hold min} {
      set slack [port_slack $port $clock $delay]
      if {$slack eq "INF"} continue
      if {![dict exists $margins $key $side] || $slack < [dict get $margins $key $side]} {
        dict set margins $key $side $slack
      }
    }
  }
}
dict for {key entry} $margins {
  puts "INFO margin/$view $key: setup [expr {[dict exists $entry setup] ? [ps [dict get $entry setup]] : "none"}] ps,\
    hold [expr {[dict exists $entry hold] ? [ps [dict get $entry hold]] : "none"}] ps under the budgets"
}

# Each budget is set to zero at the port against every clock of the model's
# arcs, so that the routed slack in each clock's group gives the arc.
# Constraint arcs carry the block's derates. Delay arcs do not, and take the
# same derates here as they would at the top.
set results {inputs {} outputs {} resets {}}
foreach port $signal_ports {
  set name [get_full_name $port]
  if {![dict exists $bounds $name]} continue
  set entry [arc $name setup]
  if {$entry eq ""} continue
  set max [get_property $port slack_max]
  dict lappend results resets [list $name setup [worst $entry {rise fall} max] \
    [expr {$max eq "INF" ? "INF" : [dict get $bounds $name] - $max}] $max]
}
dict for {name related} $timed {
  set port [get_ports $name]
  set add {}
  foreach pin $related {
    set clock [dict get $clock_of_port $pin]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock {*}$add $port
    } else {
      set_output_delay 0 -clock $clock {*}$add $port
    }
    set add -add_delay
  }
}
# Each edge of the port is compared with its own table, because the worse
# of the two edges alone can hide a table that is far off on the other.
dict for {name related} $timed {
  set port [get_ports $name]
  set group [expr {[get_property $port direction] eq "input" ? "inputs" : "outputs"}]
  foreach pin $related {
    set clock [dict get $clock_of_port $pin]
    set cycle [dict get $period $clock]
    foreach edge {rise fall} {
      set max [port_slack $port $clock max $edge]
      set min [port_slack $port $clock min $edge]
      foreach kind [expr {$group eq "inputs" ? {setup hold} : {late early}}] {
        set label [expr {[llength $related] > 1 ? "$kind $edge to $pin" : "$kind $edge"}]
        if {![dict exists [arcs_of $name $kind] $pin]} {
          dict lappend results $group [list $name $label "" ""]
          continue
        }
        set entry [dict get [arcs_of $name $kind] $pin]
        if {![llength [dict get $entry $edge]]} {
          dict lappend results $group [list $name $label "" ""]
          continue
        }
        switch $kind {
          setup {
            set value [worst $entry $edge max]
            set routed [expr {$max eq "INF" ? "INF" : $cycle - $setup_margin - $max}]
          }
          hold {
            set value [worst $entry $edge max]
            set routed [expr {$min eq "INF" ? "INF" : -$min - $hold_margin}]
          }
          late {
            set value [expr {[worst $entry $edge max] * [dict get $derate late]}]
            set routed [expr {$max eq "INF" ? "INF" : $cycle - $setup_margin - $max}]
          }
          early {
            set value [expr {[worst $entry $edge min] * [dict get $derate early]}]
            set routed [expr {$min eq "INF" ? "INF" : $min + $hold_margin}]
          }
        }
        dict lappend results $group [list $name $label $value $routed]
      }
    }
  }
}
foreach group {inputs outputs} {
  set entries [dict get $results $group]
  set off {}
  set largest 0.0
  set at ""
  foreach entry $entries {
    lassign $entry name kind value routed
    if {$value eq ""} {
      lappend off "$name $kind (no arc)"
      continue
    }
    if {$routed eq "INF"} {
      lappend off "$name $kind (no routed path)"
      continue
    }
    set difference [expr {abs($value - $routed)}]
    if {$difference > $largest} {
      set largest $difference
      set at "$name $kind, [ps $value] against [ps $routed] ps"
    }
    if {$difference > $tolerance} {
      lappend off "$name $kind [ps $value] against [ps $routed]"
    }
  }
  verdict $group/$view [expr {[llength $entries] > 0 && ![llength $off]}] \
    "[llength $entries] arcs at zero slew and $load fF against the routed timing, largest difference [ps $largest] ps\
    ([expr {$at eq "" ? "none" : $at}]), [llength $off] over $tolerance ps[first_of $off]"
}
foreach entry [lrange [dict get $results inputs] 0 1] {
  lassign $entry name kind value routed
  puts "INFO port/$view $name $kind: [ps $value] ps in the model, [ps $routed] ps routed"
}
foreach entry [lrange [dict get $results outputs] 0 1] {
  lassign $entry name kind value routed
  puts "INFO port/$view $name $kind: [ps $value] ps in the model with the [dict get $derate [expr {[string match late* $kind] ? "late" : "early"}]] derate, [ps $routed] ps routed"
}

# asynchronous reset inputs
set off {}
set shown {}
foreach entry [dict get $results resets] {
  lassign $entry name kind value routed slack
  lappend shown "$name [ps $value] against [ps $routed] ps, bound slack [ps $slack] ps"
  if {$slack eq "INF" || $slack < 0 || abs($value - $routed) > $tolerance} {
    lappend off $name
  }
}
verdict resets/$view [expr {[dict size $bounds] > 0 && [llength [dict get $results resets]] == [dict size $bounds] && ![llength $off]}] \
  "setup to the synchronizer under the maximum-delay bound, no hold arc: [join $shown {; }][expr {[llength $off] ? ", off: [join $off {, }]" : ""}]"

# clock bounds
# A model pulse width above the routed one is pessimism, since the writer
# leaves out the reconvergence credit of the tree. Only the other way fails.
tee -quiet -variable periods report_clock_min_period
tee -quiet -variable widths [list report_check_types -min_pulse_width -max_count 1000000]
set required {}
foreach line [split $widths \n] {
  if {![regexp {^(\S+) \((high|low)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin level need actual slack]} continue
  foreach clock [get_property [get_pins [string map {[ \\[ ] \\]} $pin]] clocks] {
    set half [expr {[dict get $period [get_name $clock]] / 2.0}]
    set width [expr {$half - $slack}]
    set key "[get_name $clock] $level"
    if {![dict exists $required $key] || $width > [dict get $required $key]} {
      dict set required $key $width
    }
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set shown {}
  set ok 1
  if {![regexp -line "^$name period_min = (\[-0-9.\]+)" $periods -> routed_period]} {
    set ok 0
    lappend shown "no routed minimum period"
  } elseif {[set entry [arc $port period]] eq ""} {
    set ok 0
    lappend shown "no minimum period in the model"
  } else {
    set value [worst $entry {rise fall} max]
    if {abs($value - $routed_period) > $tolerance} {
      set ok 0
    }
    lappend shown "minimum period [ps $value] ps in the model, [ps $routed_period] ps routed[expr {$name in $sram_clocks ? " (estimate: the SRAMs have a typical view only)" : ""}]"
  }
  foreach {level edge} {high rise low fall} {
    set entry [arc $port width]
    if {$entry eq "" || ![dict exists $required "$name $level"]} {
      set ok 0
      lappend shown "no $level pulse width [expr {$entry eq "" ? "in the model" : "routed"}]"
      continue
    }
    set value [worst $entry $edge max]
    set routed [dict get $required "$name $level"]
    if {$value < $routed - $tolerance} {
      set ok 0
    }
    lappend shown "$level pulse [ps $value] ps in the model, [ps $routed] ps routed"
  }
  verdict bounds/$view/$name $ok [join $shown {, }]
}

# clock insertion
set latencies {}
foreach clock [all_clocks] {
  tee -quiet -variable latency_report [list report_clock_latency -clock $clock]
  set edge ""
  foreach line [split $latency_report \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge]} {
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> low high] && $edge ne ""} {
      dict set latencies [get_name $clock] $edge [list $low $high]
    }
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set shown {}
  set ok 1
  foreach edge {rise fall} {
    if {![dict exists $latencies $name $edge]} {
      set ok 0
      lappend shown "no routed $edge latency"
      continue
    }
    lassign [dict get $latencies $name $edge] low high
    foreach {kind side routed} [list tree_max late $high tree_min early $low] {
      set entry [arc $port $kind]
      if {$entry eq "" || ![llength [dict get $entry $edge]]} {
        set ok 0
        lappend shown "no $kind $edge arc"
        continue
      }
      set value [expr {[lindex [dict get $entry $edge] 0] * [dict get $derate $side]}]
      if {abs($value - $routed) > $tolerance} {
        set ok 0
      }
      lappend shown "$edge [expr {$kind eq "tree_max" ? "max" : "min"}] [ps $value] against [ps $routed] ps"
    }
  }
  verdict insertion/$view/$name $ok "clock tree arcs with the derates against the routed latency: [join $shown {, }]"
}

puts "handoff timing $view: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
