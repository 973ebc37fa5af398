set ::clock_tree_built 1
source [file join [file dirname [info script]] stage_setup.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] final_reports.tcl]

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# global route
# An overflow stops the stage here, since detailed routing starts only from a
# global route that fits.
global_route -congestion_report_file $reports/congestion.rpt -verbose

# channel mouths
# Requests and responses turn north into the channels between the bank pairs,
# so the gcells across each channel just south of the macro band are reported
# by layer.
proc mouth_usage {x0 y0 x1 y1} {
  set grid [[ord::get_db_block] getGCellGrid]
  set columns [$grid getGridX]
  set rows [$grid getGridY]
  set usage {}
  foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    set capacity 0.0
    set used 0.0
    set full 0
    set count 0
    for {set i 0} {$i < [llength $columns]} {incr i} {
      if {[lindex $columns $i] < $x0 || [lindex $columns $i] >= $x1} continue
      for {set j 0} {$j < [llength $rows]} {incr j} {
        if {[lindex $rows $j] < $y0 || [lindex $rows $j] >= $y1} continue
        set cell_capacity [$grid getCapacity $layer $i $j]
        set cell_usage [$grid getUsage $layer $i $j]
        set capacity [expr {$capacity + $cell_capacity}]
        set used [expr {$used + $cell_usage}]
        if {$cell_usage >= $cell_capacity} {
          incr full
        }
        incr count
      }
    }
    lappend usage [format "%s %.0f%% (%d of %d gcells full)" $name [expr {$capacity > 0 ? 100.0 * $used / $capacity : 0}] $full $count]
  }
  return $usage
}
set banks [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  list $inst [[$inst getBBox] xMin]
}]]
set lines {}
set channel 0
foreach {west east} [lmap entry $banks { lindex $entry 0 }] {
  set x0 [[$west getBBox] xMax]
  set x1 [[$east getBBox] xMin]
  set y [[$west getBBox] yMin]
  set region [list $x0 [expr {$y - round(10 * $dbu)}] $x1 [expr {$y + round(10 * $dbu)}]]
  lappend lines [format "channel %d, x %.1f to %.1f um, 10 um either side of y %.1f um: %s" $channel \
    [expr {$x0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y / $dbu}] [join [mouth_usage {*}$region] {; }]]
  incr channel
}

# The signals that cross the band under the south strip need its M6 tracks,
# so the use of each layer there is reported.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    set band_box [list [$box xMin] [[$block getCoreArea] yMin] [$box xMax] [[[lindex $banks 0 0] getBBox] yMin]]
  }
}
lappend lines [format "band strip, x %.1f to %.1f um, y %.1f to %.1f um: %s" \
  [expr {[lindex $band_box 0] / $dbu}] [expr {[lindex $band_box 2] / $dbu}] [expr {[lindex $band_box 1] / $dbu}] \
  [expr {[lindex $band_box 3] / $dbu}] [join [mouth_usage {*}$band_box] {; }]]
set mouths [open $reports/channel_mouths.rpt w]
puts $mouths [join $lines \n]
close $mouths
puts [join $lines \n]

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
input_hold_delay -12
repair_timing -hold -hold_margin 10
input_hold_delay 0
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# antennas
set antennas_global [check_antennas -report_file $reports/antenna_global.rpt]
if {$antennas_global} {
  repair_antennas
}

# detailed route
detailed_route -output_drc $reports/drc.rpt -verbose 1

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
source [file join [file dirname [info script]] route_close.tcl]
