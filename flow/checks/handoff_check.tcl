foreach input {DESIGN_NAME HANDOFF_DIR FINAL_DEF TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES CORNER_LIBS MODES PYTHON_EXE
  GDS_CHECK LAYER_PROPERTIES} {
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
set models {}
foreach mode $::env(MODES) {
  foreach corner [dict keys $corners] {
    dict set models ${mode}_$corner $views/${design}_${mode}_$corner.lib
  }
}
set lef $views/$design.lef
foreach file [concat $lef $::env(FINAL_DEF) $::env(TECH_LEF) [dict values $corners] [dict values $models] \
  $views/$design.v $views/$design.spef $views/$design.gds $views/fabric_pins.csv \
  [lmap mode $::env(MODES) { string cat $views/${design}_$mode.sdc }]] {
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
proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# final layout
# Each PORT of a pin carries its shapes relative to its own placement.
set def [open $::env(FINAL_DEF)]
set def_pins {}
set band {}
set macros {}
set section ""
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> def_units]} {
  } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> die_x0 die_y0 die_x1 die_y1]} {
  } elseif {[regexp {^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;} $line -> m7_origin m7_count m7_step]} {
  } elseif {[regexp {^(COMPONENTS|PINS|BLOCKAGES) \d+ ;} $line -> section]} {
  } elseif {[regexp {^END (COMPONENTS|PINS|BLOCKAGES)} $line -> ended]} {
    set section ""
    if {$ended eq "BLOCKAGES"} {
      break
    }
  } elseif {$section eq "COMPONENTS" && [regexp {^\s*- \S+ (fakeram\S*) } $line -> master]} {
    dict incr macros $master
  } elseif {$section eq "PINS" && [regexp {^\s*- (\S+) \+ NET \S+ .*\+ DIRECTION (\S+) \+ USE (\S+)} $line -> pin direction use]} {
    dict set def_pins $pin [dict create direction $direction use $use rects {}]
    set port {}
  } elseif {$section eq "PINS" && [regexp {^\s*\+ PORT\s*$} $line]} {
    set port {}
  } elseif {$section eq "PINS" && [regexp {^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    lappend port [list $layer $x0 $y0 $x1 $y1]
  } elseif {$section eq "PINS" && [regexp {^\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
    if {$orient ne "N"} {
      error "handoff check: pin $pin of $::env(FINAL_DEF) stands $orient, which this check does not read"
    }
    dict with def_pins $pin {
      foreach rect $port {
        lassign $rect layer x0 y0 x1 y1
        lappend rects [list $layer [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
      }
    }
    set port {}
  } elseif {$section eq "BLOCKAGES" && [regexp {^\s*- LAYER M7 .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    lappend band [list $x0 $y0 $x1 $y1]
  }
}
close $def
if {![info exists def_units] || ![info exists die_x1] || ![info exists m7_count] || ![dict size $def_pins]} {
  error "handoff check: $::env(FINAL_DEF) gives no units, die, M7 tracks or pins"
}

# abstract
tee -quiet -variable tech_log [list read_lef $::env(TECH_LEF)]
set lef_failed [catch {tee -variable lef_log [list read_lef $lef]} lef_error]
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
  verdict lef 0 "no macro $design in $lef[expr {$lef_failed ? ", read failed: $lef_error" : ""}]"
  puts "handoff structure: $passed passed, $failed failed"
  exit 1
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
if {$dbu != $def_units} {
  error "handoff check: the technology has $dbu units a micron and the DEF $def_units"
}
set lef_warnings [warnings_in $lef_log]
set width [$master getWidth]
set height [$master getHeight]
set size_ok [expr {$width == $die_x1 - $die_x0 && $height == $die_y1 - $die_y0}]
verdict lef [expr {!$lef_failed && ![llength $lef_warnings] && [$master getType] eq "BLOCK" && $size_ok}] \
  [format "%s is a %s of %s x %s um%s, %d warnings while reading%s" $design [$master getType] \
    [microns $width] [microns $height] [expr {$size_ok ? "" : ", not the die of the final layout"}] \
    [llength $lef_warnings] [first_of $lef_warnings]]

set lef_signals {}
set lef_rects {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_signals [list $name [string tolower [$mterm getIoType]]]
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend lef_rects $name [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# pins of the abstract where the final layout has them
set misplaced {}
set def_signals {}
set def_supplies {}
dict for {pin entry} $def_pins {
  if {[dict get $entry use] in {POWER GROUND}} {
    lappend def_supplies $pin
    continue
  }
  lappend def_signals $pin
  if {![dict exists $lef_rects $pin] || [lsort [dict get $lef_rects $pin]] ne [lsort [dict get $entry rects]]} {
    lappend misplaced $pin
  }
}
verdict placed_pins [expr {[llength $def_signals] > 0 && ![llength $misplaced] && [llength $def_signals] == [llength $lef_signals]}] \
  "[llength $lef_signals] signal pins in the abstract, [llength $def_signals] in the final layout,\
  [llength $misplaced] not on the same layer and shape[first_of $misplaced]"

# edge and layer of each signal pin, in the abstract and in the layout
proc edge_of {rects} {
  lassign [lindex $rects 0] layer x0 y0 x1 y1
  set edges {}
  if {$y0 == $::die_y0} { lappend edges south }
  if {$y1 == $::die_y1} { lappend edges north }
  if {$x0 == $::die_x0} { lappend edges west }
  if {$x1 == $::die_x1} { lappend edges east }
  return [list [join $edges +] $layer]
}
set by_edge {}
set off_edge {}
foreach pin $def_signals {
  set placed [edge_of [dict get $def_pins $pin rects]]
  set abstract [expr {[dict exists $lef_rects $pin] ? [edge_of [dict get $lef_rects $pin]] : {}}]
  if {[llength [split [lindex $placed 0] +]] != 1 || $abstract ne $placed} {
    lappend off_edge $pin
  }
  dict incr by_edge [join $placed " on "]
}
verdict pin_edges [expr {[llength $def_signals] > 0 && ![llength $off_edge]}] \
  "[join [lmap {key count} [lsort -stride 2 $by_edge] { string cat $count " " $key }] {, }],\
  [llength $off_edge] on no single edge or another edge or layer in the abstract[first_of $off_edge]"

# supply pins on the M7 straps
set supply_faults {}
set strap_count 0
foreach pin [lsort $def_supplies] {
  set placed [lsort [dict get $def_pins $pin rects]]
  set abstract [expr {[dict exists $lef_rects $pin] ? [lsort [dict get $lef_rects $pin]] : {}}]
  set layers [lsort -unique [lmap rect $abstract { lindex $rect 0 }]]
  incr strap_count [llength $abstract]
  if {$abstract ne $placed || $layers ne "M7"} {
    lappend supply_faults "$pin ([llength $abstract] shapes on [join $layers {, }] against [llength $placed])"
  }
}
set lef_supplies [lsort [lmap mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  $mterm getName
}]]
verdict supply_pins [expr {[llength $def_supplies] == 2 && $lef_supplies eq [lsort $def_supplies] && ![llength $supply_faults]}] \
  "[join $lef_supplies {, }] in the abstract with $strap_count M7 straps, [join [lsort $def_supplies] {, }] in the final\
  layout[expr {[llength $supply_faults] ? ", not the same: [join $supply_faults {, }]" : ", the same shapes"}]"

# obstructions
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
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

# The band is the middle third of the M7 tracks, as the floorplan derives it,
# and must be the layout's only M7 blockage.
set first [expr {round($m7_count / 3.0)}]
set last [expr {round(2.0 * $m7_count / 3.0) - 1}]
set band_left [expr {$m7_origin + $first * $m7_step - $m7_step / 2}]
set band_right [expr {$m7_origin + $last * $m7_step + $m7_step / 2}]
set held [expr {$band eq [list [list $band_left $die_y0 $band_right $die_y1]]}]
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
verdict m7_band [expr {$held && !$in_band && $west && $east}] \
  [format "band %s to %s um over M7 tracks %d to %d of %d, %s the layout's blockage, %d M7 obstructions of the abstract in it, west part %s, east part %s" \
    [microns $band_left] [microns $band_right] $first $last $m7_count [expr {$held ? "equal to" : "not"}] $in_band \
    [expr {$west ? "blocked" : "open"}] [expr {$east ? "blocked" : "open"}]]

# timing models
set insertion {}
foreach {view model} $models {
  regexp {^(\w+)_(\w+)$} $view -> mode corner
  set read_failed [catch {tee -variable log [list read_liberty $model]} read_error]
  if {$read_failed} {
    set log $read_error
  }
  # The reader compares every later library of a cell with the first one read,
  # which is the functional SS view. Its warnings about arcs that the shift
  # views carry and the functional ones lack compare two modes, not two corners.
  set warnings {}
  set across 0
  foreach warning [warnings_in $log] {
    set modes [join $::env(MODES) |]
    if {[regexp "^\\\[WARNING STA-1111\\\] cell ${design}_($modes)_\\w+/$design .* not found in cell ${design}_($modes)_\\w+/$design\\.\$" \
        $warning -> own first] && $own ne $first} {
      incr across
      continue
    }
    lappend warnings $warning
  }
  set library ${design}_$view
  set cells [expr {$read_failed ? {} : [get_lib_cells -quiet $library/$design]}]
  verdict liberty/$view [expr {!$read_failed && ![llength $warnings] && [llength $cells] == 1}] \
    "[file tail $model]: cell $library/$design [expr {[llength $cells] == 1 ? "read" : "not found"}],\
    [llength $warnings] warnings[first_of $warnings][expr {$across ? " besides $across on arcs that the other mode lacks" : ""}][expr {$read_failed ? ", read failed: $read_error" : ""}]"
  if {[llength $cells] != 1} continue

  set liberty_signals {}
  foreach port [get_lib_pins -quiet $library/$design/*] {
    if {[$port is_bus] || [$port is_bundle] || [$port is_pwr_gnd]} continue
    lappend liberty_signals [list [get_full_name $port] [get_property $port direction]]
  }
  compare_pins pins/$view $lef_signals $liberty_signals "Liberty pins"

  # supplies, conditions and insertion delay from the text
  set text [text_of $model]
  set kit [text_of [dict get $corners $corner]]
  set pg [lsort [regexp -all -inline {pg_pin\s*\(\s*"?[^"\s)]+} $text]]
  set pg [lsort [lmap entry $pg { regsub {^pg_pin\s*\(\s*"?} $entry "" }]]
  verdict supplies/$view [expr {$pg eq $lef_supplies && [llength $pg] > 0}] \
    "supply pins [join $pg {, }] in the model, [join $lef_supplies {, }] in the abstract"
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
    dict set insertion $mode $corner $latency
  }
  verdict conditions/$view [expr {[llength $pvt] == 2 && $pvt eq $kit_values && $latency ne ""}] \
    "[join $pvt { V, }] C against the kit's [join $kit_values { V, }] C, clock insertion [expr {$latency eq "" ? "not found" : "$latency ps at the smallest slew"}]"
}
foreach mode $::env(MODES) {
  set found [expr {[dict exists $insertion $mode] ? [dict get $insertion $mode] : {}}]
  set order [lsort -real -decreasing -stride 2 -index 1 $found]
  verdict corners/$mode [expr {[dict size $found] == [dict size $corners] && [dict keys $order] eq [dict keys $corners] &&
    [llength [lsort -unique [dict values $found]]] == [dict size $corners]}] \
    "clock insertion [join [lmap {corner latency} $found { string cat $corner " " $latency }] {, }] ps,\
    which must fall from corner to corner in the order [join [dict keys $corners] {, }]"
}

# netlist, constraints and parasitics
foreach cell_lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $cell_lef
}
foreach lib $::env(LIB_FILES) {
  tee -quiet -variable kit_log [list read_liberty $lib]
}
read_verilog $views/$design.v
link_design $design
set netlist_signals [lmap port [get_ports *] { list [get_full_name $port] [get_property $port direction] }]
compare_pins pins/netlist $lef_signals $netlist_signals "ports of the netlist"

foreach mode $::env(MODES) {
  set sdc $views/${design}_$mode.sdc
  set sdc_failed [catch {tee -variable sdc_log [list read_sdc -mode $mode $sdc]} sdc_error]
  if {$sdc_failed} {
    set sdc_log $sdc_error
  }
  set warnings [warnings_in $sdc_log]
  set text [text_of $sdc]
  set drivers [regexp -all -line {^[ \t]*set_driving_cell\M} $text]
  set clocks [lsort -unique [regexp -all -inline -line {create_clock -name \S+} $text]]
  verdict sdc/$mode [expr {!$sdc_failed && ![llength $warnings] && [llength $clocks] > 0 && !$drivers}] \
    "[file tail $sdc]: [llength $clocks] clocks, $drivers driving-cell lines, [llength $warnings] warnings[first_of $warnings][expr {$sdc_failed ? ", read failed: $sdc_error" : ""}]"
}

set spef_failed [catch {tee -variable spef_log [list read_spef $views/$design.spef]} spef_error]
if {$spef_failed} {
  set spef_log $spef_error
}
set warnings [warnings_in $spef_log]
set head [string range [text_of $views/$design.spef] 0 2000]
set named [regexp {\*DESIGN "([^"]+)"} $head -> spef_design]
verdict spef [expr {!$spef_failed && ![llength $warnings] && $named && $spef_design eq $design}] \
  "[file tail $views/$design.spef] of design [expr {$named ? $spef_design : "none"}] read on the netlist,\
  [llength $warnings] warnings[first_of $warnings][expr {$spef_failed ? ", read failed: $spef_error" : ""}]"

# fabric pin order
# The fabric's order is kept here apart from the floorplan's list, so that the
# list is judged against it: each bus in ascending bit order with its valid
# and ready pins ahead of it.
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
  --lef $lef --top $design --layer-properties $::env(LAYER_PROPERTIES) \
  --band [microns $band_left] [microns $band_right] \
  --macros {*}[lmap {name count} $macros { string cat $name = $count }] 2>@1} gds_log]
set gds_items 0
foreach line [split $gds_log \n] {
  if {[regexp {^(PASS|FAIL) (\S+): (.*)$} $line -> result name detail]} {
    verdict $name [expr {$result eq "PASS"}] $detail
    incr gds_items
  }
}
if {$gds_failed || $gds_items < 5} {
  verdict gds 0 "the layout check did not finish: [lindex [split [string trim $gds_log] \n] end]"
}

puts "handoff structure: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
