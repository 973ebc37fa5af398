proc drc_count {report} {
  detailed_route -check_only -output_drc $report
  set count 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# static drop with the SRAM powers of the specification
proc ir_setup {} {
  foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
      fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 5e-3 }
      fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 3e-3 }
    }
  }
  # The supply is set for the corner, since without -corner the analysis
  # takes the 0.7 V of the SRAM Liberty, the first library it reads.
  set_pdnsim_net_voltage -net VDD -voltage 0.63 -corner func_ss
  set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner func_ss
  set_pdnsim_source_settings -strap_track_pitch 2
}

proc final_figures {reports} {
  set figures {}
  lappend figures slew_violations [sta::max_slew_violation_count]
  lappend figures capacitance_violations [sta::max_capacitance_violation_count]
  lappend figures fanout_violations [sta::max_fanout_violation_count]

  ir_setup
  foreach net {VDD VSS} {
    set name [string tolower $net]
    tee -variable text -quiet [list analyze_power_grid -net $net -corner func_ss -source_type STRAPS \
      -voltage_file $reports/ir_$name.csv]
    if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $text -> drop] ||
        ![regexp {Total power\s*:\s*(\S+)} $text -> power]} {
      error "final reports: no drop in the analysis of $net"
    }
    set report [open $reports/ir_$name.rpt w]
    puts $report $text
    close $report
    lappend figures ir_drop_${name}_pct $drop
  }
  lappend figures power_mw [format %.1f [expr {$power * 1000}]]
  return $figures
}
