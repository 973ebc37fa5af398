# Global routing of the clock-tree stage's database alone, for judging a
# floorplan or grid change before detailed routing: the use of each layer in
# 10 um boxes over the band and beside it, the use of M5 and M6 over the
# macros under the band and in the strip below them, and the slack on the
# global routes before any repair.
set ::clock_tree_built 1
source [file join [file dirname [info script]] stage_setup.tcl]
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
global_route -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose
set grid [$block getGCellGrid]
set columns [$grid getGridX]
set rows [$grid getGridY]
proc box_usage {layer_name x0 y0 x1 y1} {
  global grid columns rows dbu
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set cap 0.0; set used 0.0
  for {set i 0} {$i < [llength $columns]} {incr i} {
    set x [expr {[lindex $columns $i] / $dbu}]
    if {$x < $x0 || $x >= $x1} continue
    for {set j 0} {$j < [llength $rows]} {incr j} {
      set y [expr {[lindex $rows $j] / $dbu}]
      if {$y < $y0 || $y >= $y1} continue
      set cap [expr {$cap + [$grid getCapacity $layer $i $j]}]
      set used [expr {$used + [$grid getUsage $layer $i $j]}]
    }
  }
  return [list $cap $used]
}
set out [open $::env(RESULTS_DIR)/usage_map.txt w]
foreach layer {M2 M3 M4 M5 M6 M7} {
  puts $out "$layer usage % (rows y top to bottom, columns x 100..250 step 10)"
  for {set y 170} {$y >= 0} {incr y -10} {
    set line [format "y%3d:" $y]
    for {set x 100} {$x < 250} {incr x 10} {
      lassign [box_usage $layer $x $y [expr {$x+10}] [expr {$y+10}]] c u
      append line [format " %3s" [expr {$c > 0 ? round(100.0*$u/$c) : "-"}]]
    }
    puts $out $line
  }
}
foreach layer {M5 M6} {
  lassign [box_usage $layer 160 90 230 175] c u
  puts $out [format "%s over band macros x160-230 y90-175: cap %.0f used %.0f (%.0f%%)" $layer $c $u [expr {100*$u/$c}]]
  lassign [box_usage $layer 115 90 230 175] c u
  puts $out [format "%s over band north x115-230 y90-175: cap %.0f used %.0f (%.0f%%)" $layer $c $u [expr {100*$u/$c}]]
  lassign [box_usage $layer 115 0 230 88] c u
  puts $out [format "%s band south strip x115-230 y0-88: cap %.0f used %.0f (%.0f%%)" $layer $c $u [expr {100*$u/$c}]]
}
estimate_parasitics -global_routing
puts $out [format "wns_ps %.1f tns_ps %.1f hold_ps %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $out
