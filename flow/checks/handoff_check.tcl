foreach input {DESIGN_NAME HANDOFF_DIR HANDOFF_LEF FINAL_DEF TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES CORNER_LIBS PYTHON_EXE GDS_CHECK} {
  if {![info exists ::env($input)] || $::env($input) eq ""} {
    error "handoff check: $input is not set"
  }
}
set design $::env(DESIGN_NAME)
set views $::env(HANDOFF_DIR)
set corners {}
foreach entry $::env(CORNER_LIBS) {
  if {![regexp {^(\w+)=(.+)$} $entry -> corner kit_lib]} {
    error "handoff check: no corner in '$entry'"
  }
  dict set corners $corner $kit_lib
}
set models [dict map {corner kit_lib} $corners { string cat $views/${design}_$corner.lib }]
foreach file [concat $::env(HANDOFF_LEF) $::env(FINAL_DEF) $::env(TECH_LEF) [dict values $corners] [dict values $models] \
  $views/$design.v $views/$design.sdc $views/$design.gds $views/fabric_pins.csv] {
  if {![file readable $file]} {
    error "handoff check: $file is missing"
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
proc warnings_in {text} {
  regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $text
}
# {name direction} pairs on one side and not on the other
proc compare_pins {name expected found what} {
  set missing [lmap pin [lsort $expected] { if {$pin in $found} continue; set pin }]
  set extra [lmap pin [lsort $found] { if {$pin in $expected} continue; set pin }]
  verdict $name [expr {[llength $expected] > 0 && ![llength $missing] && ![llength $extra]}] \
    "[llength $found] $what against [llength $expected] pins in the abstract, [llength $missing] only in the\
    abstract[first_of $missing], [llength $extra] only in the $what[first_of $extra]"
}
proc text_of {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# final layout
set def [open $::env(FINAL_DEF)]
set def_pins {}
set band {}
set section ""
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> def_units]} {
  } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> die_x0 die_y0 die_x1 die_y1]} {
  } elseif {[regexp {^(PINS|BLOCKAGES) \d+ ;} $line -> section]} {
  } elseif {[regexp {^END (PINS|BLOCKAGES)} $line -> ended]} {
    set section ""
    if {$ended eq "BLOCKAGES"} {
      break
    }
  } elseif {$section eq "PINS" && [regexp {^\s*- (\S+) \+ NET \S+ .*\+ DIRECTION (\S+) \+ USE (\S+)} $line -> pin direction use]} {
    dict set def_pins $pin [dict create direction $direction use $use rects {}]
  } elseif {$section eq "PINS" && [regexp {^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    dict with def_pins $pin {
      lappend rects [list $layer $x0 $y0 $x1 $y1]
    }
  } elseif {$section eq "PINS" && [regexp {^\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
    if {$orient ne "N"} {
      error "handoff check: pin $pin of $::env(FINAL_DEF) stands $orient, which this check does not read"
    }
    dict with def_pins $pin {
      set rects [lmap rect $rects {
        lassign $rect layer x0 y0 x1 y1
        list $layer [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]
      }]
    }
  } elseif {$section eq "BLOCKAGES" && [regexp {^\s*- LAYER M7 .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    lappend band [list $x0 $x1]
  }
}
close $def
if {![info exists def_units] || ![info exists die_x1] || ![dict size $def_pins] || [llength $band] != 1} {
  error "handoff check: $::env(FINAL_DEF) gives no units, die, pins or single M7 band"
}
lassign [lindex $band 0] band_left band_right

# abstract
tee -quiet -variable tech_log [list read_lef $::env(TECH_LEF)]
set lef_failed [catch {tee -variable lef_log [list read_lef $::env(HANDOFF_LEF)]} lef_error]
if {$lef_failed} {
  set lef_log $lef_error
}
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  verdict lef 0 "no macro $design in $::env(HANDOFF_LEF)[expr {$lef_failed ? ", read failed: $lef_error" : ""}]"
  puts "handoff: $passed passed, $failed failed"
  exit 1
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
if {$dbu != $def_units} {
  error "handoff check: the technology has $dbu units a micron and the DEF $def_units"
}
set lef_warnings [warnings_in $lef_log]
set size_ok [expr {[$master getWidth] == $die_x1 - $die_x0 && [$master getHeight] == $die_y1 - $die_y0}]
verdict lef [expr {!$lef_failed && ![llength $lef_warnings] && [$master getType] eq "BLOCK" && $size_ok}] \
  [format "%s is a %s of %.3f x %.3f um%s, %d warnings while reading%s" $design [$master getType] \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    [expr {$size_ok ? "" : ", not the die of the final layout"}] [llength $lef_warnings] [first_of $lef_warnings]]

set lef_signals {}
set lef_supplies {}
set lef_rects {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend lef_supplies $name
    continue
  }
  lappend lef_signals [list $name [string tolower [$mterm getIoType]]]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend lef_rects $name [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# pins of the abstract where the final layout has them
set misplaced {}
set def_signals {}
dict for {pin entry} $def_pins {
  if {[dict get $entry use] in {POWER GROUND}} continue
  lappend def_signals $pin
  if {![dict exists $lef_rects $pin] || [lsort [dict get $lef_rects $pin]] ne [lsort [dict get $entry rects]]} {
    lappend misplaced $pin
  }
}
verdict placed_pins [expr {[llength $def_signals] > 0 && ![llength $misplaced] && [llength $def_signals] == [llength $lef_signals]}] \
  "[llength $lef_signals] signal pins in the abstract, [llength $def_signals] in the final layout,\
  [llength $misplaced] not on the same layer and shape[first_of $misplaced]"

# obstructions
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set width [$master getWidth]
set height [$master getHeight]
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6} {
  set whole 0
  if {[dict exists $obstructions $layer]} {
    foreach rect [dict get $obstructions $layer] {
      if {$rect eq [list 0 0 $width $height]} {
        set whole 1
      }
    }
  }
  if {!$whole} {
    lappend open_layers $layer
  }
}
verdict obstructions [expr {![llength $open_layers]}] \
  "M1 to M6 blocked over the whole block[expr {[llength $open_layers] ? ", not [join $open_layers {, }]" : ""}]"

set spacing [[$tech findLayer M7] getSpacing]
set in_band 0
set west 0
set east 0
set m7 [expr {[dict exists $obstructions M7] ? [dict get $obstructions M7] : {}}]
foreach rect $m7 {
  lassign $rect x0 y0 x1 y1
  if {$x0 < $band_right && $x1 > $band_left} {
    incr in_band
  }
  if {$x0 == 0 && $y0 == 0 && $y1 == $height && $x1 >= $band_left - $spacing} {
    set west 1
  }
  if {$x1 == $width && $y0 == 0 && $y1 == $height && $x0 <= $band_right + $spacing} {
    set east 1
  }
}
verdict m7_band [expr {!$in_band && $west && $east}] \
  [format "band %.3f to %.3f um, %d M7 obstructions in it, west part %s, east part %s" \
    [expr {double($band_left) / $dbu}] [expr {double($band_right) / $dbu}] $in_band \
    [expr {$west ? "blocked" : "open"}] [expr {$east ? "blocked" : "open"}]]

# timing models
set kit_pvt {}
set insertion {}
foreach {corner model} $models {
  set read_failed [catch {tee -variable log [list read_liberty $model]} read_error]
  if {$read_failed} {
    set log $read_error
  }
  set warnings [warnings_in $log]
  set library ${design}_$corner
  set cells [expr {$read_failed ? {} : [get_lib_cells -quiet $library/$design]}]
  verdict liberty/$corner [expr {!$read_failed && ![llength $warnings] && [llength $cells] == 1}] \
    "[file tail $model]: cell $library/$design [expr {[llength $cells] == 1 ? "read" : "not found"}],\
    [llength $warnings] warnings[first_of $warnings][expr {$read_failed ? ", read failed: $read_error" : ""}]"
  if {[llength $cells] != 1} continue

  set liberty_signals {}
  foreach port [get_lib_pins -quiet $library/$design/*] {
    if {[$port is_bus] || [$port is_bundle] || [$port is_pwr_gnd]} continue
    lappend liberty_signals [list [get_full_name $port] [get_property $port direction]]
  }
  compare_pins pins/$corner $lef_signals $liberty_signals "Liberty pins"

  # supplies, conditions and insertion delay from the text
  set text [text_of $model]
  set kit [text_of [dict get $corners $corner]]
  set pg [lsort [regexp -all -inline {pg_pin\s*\(\s*"?[^"\s)]+} $text]]
  set pg [lsort [lmap entry $pg { regsub {^pg_pin\s*\(\s*"?} $entry "" }]]
  verdict supplies/$corner [expr {$pg eq [lsort $lef_supplies] && [llength $pg] > 0}] \
    "supply pins [join $pg {, }] in the model, [join [lsort $lef_supplies] {, }] in the abstract"
  set pvt {}
  set kit_values {}
  foreach key {nom_voltage nom_temperature} {
    if {[regexp "$key\\s*:\\s*(\[-0-9.\]+)" $text -> value] && [regexp "$key\\s*:\\s*(\[-0-9.\]+)" $kit -> kit_value]} {
      lappend pvt [expr {double($value)}]
      lappend kit_values [expr {double($kit_value)}]
    }
  }
  set latency ""
  set clock_pin [string first {pin("clk")} $text]
  set tree [string first max_clock_tree_path $text $clock_pin]
  if {$clock_pin >= 0 && $tree >= 0 && [regexp -start $tree {values\("([-0-9.]+)} $text -> latency]} {
    dict set insertion $corner $latency
  }
  verdict conditions/$corner [expr {[llength $pvt] == 2 && $pvt eq $kit_values && $latency ne ""}] \
    "[join $pvt { V, }] C against the kit's [join $kit_values { V, }] C, clock insertion [expr {$latency eq "" ? "not found" : "$latency ps at the smallest slew"}]"
}
set order [lsort -real -decreasing -stride 2 -index 1 $insertion]
verdict corners [expr {[dict size $insertion] == [dict size $models] && [dict keys $order] eq [dict keys $models] &&
  [llength [lsort -unique [dict values $insertion]]] == [dict size $models]}] \
  "clock insertion [join [lmap {corner latency} $insertion { string cat $corner " " $latency }] {, }] ps,\
  which must fall from corner to corner in the order [join [dict keys $models] {, }]"

# netlist and constraints
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  tee -quiet -variable kit_log [list read_liberty $lib]
}
read_verilog $views/$design.v
link_design $design
set netlist_signals [lmap port [get_ports *] { list [get_full_name $port] [get_property $port direction] }]
compare_pins pins/netlist $lef_signals $netlist_signals "ports of the netlist"

set sdc_failed [catch {tee -variable sdc_log [list read_sdc $views/$design.sdc]} sdc_error]
if {$sdc_failed} {
  set sdc_log $sdc_error
}
set warnings [warnings_in $sdc_log]
set clocks [expr {$sdc_failed ? {} : [lsort [lmap clock [all_clocks] { get_name $clock }]]}]
verdict sdc [expr {!$sdc_failed && ![llength $warnings] && [llength $clocks] > 0}] \
  "clocks [expr {[llength $clocks] ? [join $clocks {, }] : "none"}], [llength $warnings] warnings[first_of $warnings][expr {$sdc_failed ? ", read failed: $sdc_error" : ""}]"

# fabric pin order
# The expected order is that of the integration notes, each bus in ascending
# bit order with its valid and ready pins ahead of it.
proc bus_bits {name} {
  set bits {}
  foreach port [get_ports -quiet "$name\[*\]"] {
    regexp {\[(\d+)\]$} [get_full_name $port] -> bit
    lappend bits $bit
  }
  lmap bit [lsort -integer $bits] { string cat $name "\[" $bit "\]" }
}
set expected {}
foreach {prefix bus} {rsp0_ flit req0_ flit - - req1_ flit rsp1_ flit} {
  if {$prefix eq "-"} {
    lappend expected clk rst_n
    continue
  }
  lappend expected ${prefix}valid ${prefix}ready {*}[bus_bits $prefix$bus]
}
set rows [split [string trimright [text_of $views/fabric_pins.csv] \n] \n]
set header [lindex $rows 0]
set listed {}
set wrong {}
set last -1
foreach row [lrange $rows 1 end] {
  if {![regexp {^(\d+),([^,]+),south,([^,]+),([-0-9.]+),([-0-9.]+)$} $row -> place pin layer x y]} {
    lappend wrong "unparsed: $row"
    continue
  }
  lappend listed $pin
  set shape [expr {[dict exists $def_pins $pin] ? [lindex [dict get $def_pins $pin rects] 0] : {}}]
  lassign $shape def_layer x0 y0 x1 y1
  if {$shape eq "" || $y0 != $die_y0 || $def_layer ne $layer || $place != [llength $listed] - 1 ||
      [format %.3f [expr {($x0 + $x1) / 2.0 / $dbu}]] ne $x || [format %.3f [expr {($y0 + $y1) / 2.0 / $dbu}]] ne $y ||
      $x0 <= $last} {
    lappend wrong $pin
  }
  if {$shape ne ""} {
    set last $x0
  }
}
set south [lsort [lmap {pin entry} $def_pins {
  if {[lindex [dict get $entry rects] 0 2] != $die_y0} continue
  set pin
}]]
verdict fabric_pins [expr {$header eq "order,port,edge,layer,x_um,y_um" && ![llength $wrong] && [lsort $listed] eq $south}] \
  "[llength $listed] rows against [llength $south] pins on the south edge of the final layout,\
  [llength $wrong] off their pin or out of order[first_of $wrong]"
verdict fabric_order [expr {[llength $expected] > 4 && $listed eq $expected}] \
  "[llength $listed] pins west to east, [expr {$listed eq $expected ? "in" : "not in"}] the fabric's order of [llength $expected]"

# layout
set gds_failed [catch {exec -ignorestderr $::env(PYTHON_EXE) $::env(GDS_CHECK) --gds $views/$design.gds \
  --lef $::env(HANDOFF_LEF) --top $design 2>@1} gds_log]
set gds_items 0
foreach line [split $gds_log \n] {
  if {[regexp {^(PASS|FAIL) (\S+): (.*)$} $line -> result name detail]} {
    verdict $name [expr {$result eq "PASS"}] $detail
    incr gds_items
  }
}
if {$gds_failed || !$gds_items} {
  verdict gds 0 "the layout check did not finish: [lindex [split [string trim $gds_log] \n] end]"
}

puts "handoff: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
