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

# The hand-off model read hold at the request 0 inputs 14.4 ps worse than the
# block's own timing at FF on final-5, and flat timing at the top can take
# 6 ps more. Hold repair therefore takes the input ports against a minimum
# delay of -12 ps in func mode, and they get their zero back afterwards.
proc input_hold_delay {delay} {
  set_mode func
  set inputs_by_clock [dict create \
    clk [get_ports {req0_valid req0_flit[*] req1_valid req1_flit[*] rsp0_ready rsp1_ready psn_ready
                    rstc_req_valid rstc_req_domain[*] rstc_done_ready scan_in[0] scan_in[1] scan_in[2]
                    scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] \
    ring_clk [get_ports {ring_in_valid ring_in_data[*] scan_in[8]}]]
  dict for {clock ports} $inputs_by_clock {
    set_input_delay {*}[at_mean_arrival $clock] -min $delay $ports
  }
}
