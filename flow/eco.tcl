set ::clock_tree_built 1
source [file join [file dirname [info script]] stage_setup.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] final_reports.tcl]
source [file join [file dirname [info script]] channel_bridges.tcl]

set block [ord::get_db_block]

# input ports whose net reaches a cell that is no buffer
proc unbuffered_inputs {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {clk ring_clk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# A buffer between each such port and all its loads, placed at the port.
proc buffer_inputs {bterms master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  foreach bterm $bterms {
    set net [$bterm getNet]
    set name [$bterm getName]
    set suffix [regsub -all {[^A-Za-z0-9]} $name _]
    set buffer [odb::dbInst_create $block $master "port_buffer_$suffix"]
    set output [odb::dbNet_create $block "port_net_$suffix"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
}

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7
read_spef $::env(ROUTED_SPEF)

# violations left after routing
set scenes {func_ss func_ff shift_ss shift_ff}
# Setup is kept 66 ps above zero. Sign-off extracts about a fifth less
# capacitance than this flow, which mostly reads setup better there, but it
# read a path 4.2 ps worse on final-4, and it must find at least 50 ps.
set setup_target 66.0
set setup_misses [tcl::mathop::+ {*}[lmap scene $scenes { expr {[sta::worst_slack -max -scene $scene] < $setup_target} }]]
# Hold is kept 12 ps above zero at every corner and repaired up to 15 ps.
# With less capacitance sign-off reads hold at FF 3.7 to 4.6 ps worse than
# this flow, and the block keeps 9 ps for flat timing at the top.
set hold_target 12.0

input_hold_delay -12
set hold_misses [tcl::mathop::+ {*}[lmap scene $scenes { expr {[sta::worst_slack -min -scene $scene] < $hold_target} }]]
# Case analysis holds scan_en constant in both modes, which hides the slew of
# its buffer tree from the count and the repair, while sign-off still judges
# it; the case analysis is lifted until the electrical repair is done.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
# Repair can take out the buffer that the scan stage put behind an input
# port and leave the port on logic, which sign-off fails. On final-7 the
# route stage left ring_in_data[4] so.
set unbuffered [unbuffered_inputs]
incr electrical [llength $unbuffered]
puts "eco: setup under $setup_target ps in $setup_misses scenes, hold under $hold_target ps in $hold_misses, $electrical slew, capacitance and port buffer violations"

set rounds 0
set bridge_repeaters 0
if {$setup_misses || $hold_misses || $electrical} {
  incr rounds

  # cells and connections before the edits
  proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
  }

  remove_fillers
  global_route -start_incremental
  buffer_inputs $unbuffered BUFx2_ASAP7_75t_L
  # Nets that join two channels above the macros and have a slew over 240 ps,
  # three quarters of the limit, get repeaters in the south strip
  # (flow/channel_bridges.tcl), which the repair below sizes.
  set bridges [repeat_channel_bridges 8 10 240 BUFx4f_ASAP7_75t_L]
  puts "eco: [lindex $bridges 0] pins over the slew limit, [lindex $bridges 1] nets between channels, [lindex $bridges 2] of them over 240 ps, [lindex $bridges 3] repeaters"
  set bridge_repeaters [lindex $bridges 3]
  # The rerouted nets come out a little slower than estimated, so slew and
  # capacitance are repaired with a fifth to spare.
  repair_design -slew_margin 20 -cap_margin 20
  foreach {mode level} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $level [get_ports scan_en]
  }
  # Each repair runs only where its target is missed. The hold repair pads
  # only the ends under 12 ps, up to 15 ps. Padded up to 15 ps, every end
  # under it took hold cells, and the 1,150 shift paths between 12 and 15 ps
  # took 4,600 of them, which the ECO's router could not wire without shorts
  # at the band's edges on the layouts of commit 93ba826.
  if {$setup_misses} {
    repair_timing -setup -setup_margin [expr {$setup_target + 4}]
  }
  if {$hold_misses} {
    repair_hold_misses $hold_target 3
  }

  # Cells that the repair left alone are locked while the new and resized
  # ones are legalized, so that only those move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # wires of every net whose pins changed or moved
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set key [$inst getName]
        if {![dict exists $before $key] || [dict get $before $key] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "eco: wires of $touched nets taken up"
  global_route -end_incremental

  detailed_route -output_drc $reports/drc.rpt -verbose 1

  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement
  global_connect
}
foreach {mode level} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $level [get_ports scan_en]
}
input_hold_delay 0
set antennas [check_antennas -report_file $reports/antenna.rpt]
set drc [drc_count $reports/drc_final.rpt]

set cells_out {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog -remove_cells $cells_out $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
write_scan_chains $::env(RESULTS_DIR)/scan_chains.txt 9

if {$rounds} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
  read_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
} else {
  file copy -force $::env(ROUTED_SPEF) $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
}

stage_report eco [concat [list eco_rounds $rounds bridge_repeaters $bridge_repeaters drc $drc antennas $antennas] [final_figures $reports]]
