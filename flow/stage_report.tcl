proc stage_report {stage {figures {}}} {
  set reports $::env(RESULTS_DIR)/reports
  file mkdir $reports

  foreach scene {func_ss func_ff shift_ss shift_ff} {
    report_checks -path_delay max -scenes $scene -sort_by_slack -group_path_count 10 \
      -fields {slew cap fanout} -digits 1 > $reports/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -sort_by_slack -group_path_count 10 -digits 1 \
      > $reports/hold_$scene.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

  set block [ord::get_db_block]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set cell_area 0.0
  set fixed_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      set fixed_area [expr {$fixed_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

  set lines [list "stage $stage"]
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    lappend lines [format "setup_wns_%s_ps %.1f" $scene [sta::worst_slack -max -scene $scene]]
    lappend lines [format "setup_tns_%s_ps %.1f" $scene [sta::total_negative_slack -max -scene $scene]]
    lappend lines [format "hold_wns_%s_ps %.1f" $scene [sta::worst_slack -min -scene $scene]]
    lappend lines [format "hold_tns_%s_ps %.1f" $scene [sta::total_negative_slack -min -scene $scene]]
  }
  lappend lines "cells $cells"
  lappend lines [format "cell_area_um2 %.1f" $cell_area]
  lappend lines [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
  foreach {name value} $figures {
    lappend lines "$name $value"
  }

  set summary [open $reports/summary.rpt w]
  puts $summary [join $lines \n]
  close $summary
  puts [join $lines \n]
}
