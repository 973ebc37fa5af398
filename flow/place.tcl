read_db $::env(PDN_DB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

source [file join [file dirname [info script]] scan_swap.tcl]
global_connect

read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal M2-M7
# Scan flops may be resized, in LVT like the other registers and clock cells,
# and plain flops and latches must not come back.
set dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*]
set_dont_use [concat $dont_use SDF*_ASAP7_75t_SL CKINVDC*_ASAP7_75t_SL SDFL* DFF* DHL* DLL*]

# placement
# The cells under the middle of the M7 band draw their current along M6 for
# up to 57 um to the nearest M7 strap, and the crossbar and the banks' front
# ends gather there. A screen of 40% over the middle of the band below the
# macros spreads them towards the band edges while the cells are spread. It
# is lifted before legalization, which would fail on the tap cells under it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    set band_left [expr {double([$box xMin]) / $dbu}]
    set band_right [expr {double([$box xMax]) / $dbu}]
  }
}
set macro_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  expr {double([[$inst getBBox] yMin]) / $dbu}
}]]
set screen_inset 25.0
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set screens [list [create_blockage -max_density 40 -region [list [expr {$band_left + $screen_inset}] \
  $core_bottom [expr {$band_right - $screen_inset}] $macro_bottom]]]
# The cells that the screen moves out gathered at the band's edges, below the
# mouths of the two channels under the band, where M7 is barred and M6 is
# nearly full. Global routing was tightest there on final-5, and on final-6
# the ECO's router left shorts there. A second screen of 50% over each edge
# strip sends them on past the band, where M7 is free.
foreach {left right} [list $band_left [expr {$band_left + $screen_inset}] [expr {$band_right - $screen_inset}] $band_right] {
  lappend screens [create_blockage -max_density 50 -region [list $left $core_bottom $right $macro_bottom]]
}
# The target density leaves room above the 52% that the cells fill with the
# 16-flit ingress holds. At 0.55 the router stopped at 38 shorts, most on M6
# at the band's edges and channel 3, and at 0.52 it closed (run final-11).
# With the rotating tracker choices at 0.52 the ECO's router stalled at about
# 50 shorts on M6 at the top of the band, and at 0.50 it closes (run route-4).
global_placement -timing_driven -density 0.50
foreach screen $screens {
  odb::dbBlockage_destroy $screen
}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog -remove_cells TAPCELL_ASAP7_75t_L $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v

# reports at the slow corner in the functional mode
estimate_parasitics -placement
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_design_area > $reports/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# static drop with the SRAM powers of the specification
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 5e-3 }
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 3e-3 }
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
set_pdnsim_source_settings -strap_track_pitch 2
foreach net {VDD VSS} {
  tee -variable ir_report [list analyze_power_grid -net $net -source_type STRAPS]
  regexp {Percentage drop\s*:\s*([0-9.]+)} $ir_report -> ir_drop($net)
  set report_file [open $reports/ir_[string tolower $net].rpt w]
  puts $report_file $ir_report
  close $report_file
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}
tee -variable ir_report -quiet {analyze_power_grid -net VDD -source_type STRAPS}
regexp {Percentage drop\s*:\s*([0-9.]+)} $ir_report -> ir_drop(sram)

set logic 0
set slvt 0
set flops 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr logic
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr flops
    if {[string match SDF* [$master getName]]} {
      incr scan
    }
  }
}
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
set summary [list \
  [format "wns_ps %.1f" [sta::worst_slack -max]] \
  "worst_from [get_full_name [get_property $worst startpoint]]" \
  "worst_to [get_full_name [get_property $worst endpoint]]" \
  [format "tns_ps %.1f" [sta::total_negative_slack -max]] \
  [format "hold_wns_ps %.1f" [sta::worst_slack -min]] \
  "cells $logic" \
  "flops $flops" \
  "scan_flops $scan" \
  [format "slvt_pct %.1f" [expr {100.0 * $slvt / $logic}]] \
  "ir_drop_vdd_pct $ir_drop(VDD)" \
  "ir_drop_vss_pct $ir_drop(VSS)" \
  "ir_drop_sram_alone_pct $ir_drop(sram)"]
set summary_file [open $reports/summary.rpt w]
puts $summary_file [join $summary \n]
close $summary_file
puts [join $summary \n]
