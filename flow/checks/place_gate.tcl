foreach input {PLACED_DB LIB_FILES GATE_MODES} {
  if {![info exists ::env($input)] || $::env($input) eq ""} {
    error "place_gate: $input is not set"
  }
}
foreach file [concat $::env(PLACED_DB) $::env(LIB_FILES)] {
  if {![file readable $file]} {
    error "place_gate: $file is missing"
  }
}
read_db $::env(PLACED_DB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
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

# constraints by mode
foreach entry $::env(GATE_MODES) {
  if {![regexp {^(\w+)=(.+)$} $entry -> mode sdc] || ![file readable $sdc]} {
    error "place_gate: no readable constraints in '$entry'"
  }
  set_mode $mode
  define_scene $mode -mode $mode -liberty $::env(LIB_FILES)

  set read_failed [catch {tee -variable read_log [list read_sdc $sdc]} read_error]
  if {$read_failed} {
    set read_log $read_error
  }
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $read_log]
  verdict sdc/$mode [expr {!$read_failed && [llength $warnings] == 0}] \
    "[llength $warnings] warnings of the timer while reading $sdc[first_of $warnings][expr {$read_failed ? ", read failed: $read_error" : ""}]"

  tee -quiet -variable setup_log {check_setup -verbose}
  set missing_inputs {}
  set open_endpoints {}
  set other {}
  set group ""
  foreach line [split [string trimright $setup_log \n] \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
      switch -regexp -- $what {
        {^input ports? missing set_input_delay$} { set group missing_inputs }
        {^unconstrained endpoints?$} { set group open_endpoints }
        default {
          set group other
          lappend other "$count $what"
          continue
        }
      }
      set expected($group) $count
    } elseif {[regexp {^  (\S+)$} $line -> name] && $group ne ""} {
      if {$group ne "other"} {
        lappend $group $name
      }
    } else {
      lappend other "unparsed: $line"
    }
  }
  foreach group {missing_inputs open_endpoints} {
    if {[info exists expected($group)] && $expected($group) != [llength [set $group]]} {
      lappend other "$group: $expected($group) counted, [llength [set $group]] listed"
    }
  }
  array unset expected

  # An asynchronous input has no input delay where a set_max_delay bounds
  # its wire instead. It is given an arrival here, so that the bound is
  # timed, and it passes only if each of its paths and each endpoint that
  # the timer calls unconstrained is held by such a bound.
  set bounded {}
  set unbounded {}
  foreach port $missing_inputs {
    set_input_delay 0 [get_ports $port]
    set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    set delays [lmap end $ends { if {![$end is_path_delay]} continue; get_full_name [get_property $end endpoint] }]
    if {[llength $ends] == 0 || [llength $delays] != [llength $ends]} {
      lappend unbounded $port
    }
    lappend bounded {*}$delays
  }
  set open {}
  foreach pin $open_endpoints {
    if {$pin ni $bounded} {
      lappend open $pin
    }
  }
  verdict constrained/$mode [expr {[llength $unbounded] == 0 && [llength $open] == 0 && [llength $other] == 0}] \
    "[llength $unbounded] inputs without a delay or a bound[first_of $unbounded],\
    [llength $open] unconstrained endpoints[first_of $open], [llength $other] other findings[first_of $other],\
    [expr {[llength $missing_inputs] - [llength $unbounded]}] inputs bounded by set_max_delay alone[first_of [lmap port $missing_inputs { if {$port in $unbounded} continue; set port }]]"
}

# macros
set placement_failed [catch {check_placement -verbose} placement_error]
verdict placement [expr {!$placement_failed}] \
  [expr {$placement_failed ? "check_placement: $placement_error" : "check_placement found no fault"}]

set core [$block getCoreArea]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
set unplaced {}
set outside {}
set off_grid {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced $name
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside $name
  }
  set on_grid 1
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid} {
      set on_grid 0
    }
  }
  if {!$on_grid || ([$box xMin] - [$core xMin]) % $site_width} {
    lappend off_grid $name
  }
}
verdict macro_core [expr {[llength $macros] > 0 && [llength $unplaced] == 0 && [llength $outside] == 0}] \
  "[llength $macros] macros, [llength $unplaced] not placed[first_of $unplaced], [llength $outside] outside the core[first_of $outside]"
verdict macro_grid [expr {[llength $macros] > 0 && [llength $off_grid] == 0}] \
  [format "%d macros off the manufacturing grid of %.3f um or the site columns of %.3f um%s" \
    [llength $off_grid] [expr {$grid / $dbu}] [expr {$site_width / $dbu}] [first_of $off_grid]]

set overlapping {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlapping "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
verdict macro_overlap [expr {[llength $macros] > 0 && [llength $overlapping] == 0}] \
  "[llength $overlapping] overlapping pairs of macros[first_of $overlapping]"

# supply
set supply_pins {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set pins {}
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    switch [$mterm getSigType] {
      POWER { lappend pins [$mterm getName] VDD }
      GROUND { lappend pins [$mterm getName] VSS }
    }
  }
  dict set supply_pins $master $pins
}
set checked 0
set loose {}
set bare {}
foreach inst [$block getInsts] {
  set pins [dict get $supply_pins [[$inst getMaster] getName]]
  if {[llength $pins] == 0} {
    lappend bare [$inst getName]
    continue
  }
  foreach {pin net_name} $pins {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
      lappend loose "[$inst getName]/$pin"
    }
    incr checked
  }
}
verdict supply_pins [expr {$checked > 0 && [llength $loose] == 0 && [llength $bare] == 0}] \
  "$checked supply pins, [llength $loose] not on their net[first_of $loose], [llength $bare] instances without supply pins[first_of $bare]"

foreach net {VDD VSS} {
  set grid_failed [catch {tee -variable grid_log [list check_power_grid -net $net]} grid_error]
  verdict grid/$net [expr {!$grid_failed && [regexp {PSM-0040} $grid_log]}] \
    [expr {$grid_failed ? "check_power_grid: $grid_error" : "every shape of $net is connected"}]
}

puts "place_gate: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
