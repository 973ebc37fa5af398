read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

# cell areas, every flop counted as its scan twin
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_area [expr {double([$scan_master getArea]) / $dbu / $dbu}]
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set flops [[sta::sta_to_db_inst $cell] getName] 1
}
set latches [all_registers -level_sensitive -cells]
set cells 0
set macros 0
set flop_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set area [expr {double([[$inst getMaster] getArea]) / $dbu / $dbu}]
  if {[[$inst getMaster] isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  if {[dict exists $flops [$inst getName]]} {
    incr flop_count
    set area $scan_area
  }
  set cell_area [expr {$cell_area + $area}]
}

# core of 2:1 at 47 % with the taps
set utilization 0.47
set row_height 0.27
set site_width 0.054
set tap_area [expr {0.108 * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set core_width [expr {sqrt(2.0 * $core_area)}]
  set rows [expr {$core_area / $core_width / $row_height}]
  # a tap every 50 um of a row, and end caps on the row pieces beside the macros
  set taps [expr {$rows * (ceil($core_width / 50.0) + 3)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}
set core_width [expr {round(sqrt(2.0 * $core_area) / $site_width) * $site_width}]
set rows [expr {round($core_area / $core_width / $row_height)}]
set core_height [expr {$rows * $row_height}]
set used [expr {($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]

puts [format "outline: %d cells, %d flops at %.4f um2, %d latches, %d macros" \
  $cells $flop_count $scan_area [llength $latches] $macros]
puts [format "outline: cells %.1f um2, macros %.1f um2, about %d taps %.1f um2" \
  $cell_area $macro_area [expr {round($taps)}] [expr {$taps * $tap_area}]]
puts [format "outline: core %.3f x %.3f um, %d rows, utilization %.2f %%" \
  $core_width $core_height $rows [expr {100.0 * $used}]]

set out [open $::env(OUTLINE_FILE) w]
puts $out "set outline_cells $cells"
puts $out "set outline_flops $flop_count"
puts $out "set outline_cell_area [format %.1f $cell_area]"
puts $out "set outline_macro_area [format %.1f $macro_area]"
puts $out "set core_width [format %.3f $core_width]"
puts $out "set core_height [format %.3f $core_height]"
close $out
