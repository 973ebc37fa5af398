set ::clock_tree_built 1
source [file join [file dirname [info script]] stage_setup.tcl]
source [file join [file dirname [info script]] final_reports.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set reports $::env(RESULTS_DIR)
file mkdir $reports
read_spef $::env(ROUTED_SPEF)
ir_setup

# band and strip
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

# worst point of the drop on each rail
proc worst_point {file supply} {
  set handle [open $file]
  gets $handle
  set worst {}
  set largest -1
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {abs($supply - $voltage)}]
    if {$drop > $largest} {
      set largest $drop
      set worst [list $x $y $voltage $inst]
    }
  }
  close $handle
  return $worst
}

proc rail_drop {net {file ""}} {
  set command [list analyze_power_grid -net $net -corner func_ss -source_type STRAPS]
  if {$file ne ""} {
    lappend command -voltage_file $file
  }
  tee -variable text -quiet $command
  if {![regexp {Worstcase IR drop\s*:\s*(\S+)} $text -> drop]} {
    error "ir causes: no drop in the analysis of $net"
  }
  return [expr {$drop * 1000.0}]
}

# a change of the grid or of the activity to be judged, on this layout only
if {[info exists ::env(IR_TRIAL)] && $::env(IR_TRIAL) ne ""} {
  source $::env(IR_TRIAL)
}

set summary [open $reports/ir_causes.rpt w]
puts $summary [format "band %.2f to %.2f um, macro row from y = %.2f um" $band_left $band_right $macro_bottom]
foreach net {VDD VSS} {
  set name [string tolower $net]
  set drop($net) [rail_drop $net $reports/ir_$name.csv]
  set worst($net) [worst_point $reports/ir_$name.csv [expr {$net eq "VDD" ? 0.63 : 0.0}]]
  puts $summary [format "%s: worst %.2f mV at (%.1f, %.1f) um, instance %s" $net $drop($net) \
    [lindex $worst($net) 0] [lindex $worst($net) 1] [lindex $worst($net) 3]]
}

# power by class under the band
# A cell is under the band when its centre lies between the band's edges and
# below the macro row, and near the worst point within 25 um of it.
proc cell_class {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^clkbuf_(\d+)_} $name -> level]} {
    return "clock buffer, level $level"
  }
  if {[string match "clkload*" $name]} {
    return "clock load cell"
  }
  if {[string match ICG* $master]} {
    return "clock gate"
  }
  if {[string match "hold*" $name]} {
    return "hold buffer"
  }
  if {[string match "fill*" $name] || [string match "TAP*" $master] || [string match "DECAP*" $master]} {
    return "fill or tap"
  }
  if {[regexp {^\\?(u_[a-z_]+(?:\\?\[\d+\\?\])?)} $name -> unit] && ([string match SDF* $master] || [string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master])} {
    return "registers, $unit"
  }
  if {[regexp {^\\?(u_[a-z_]+(?:\\?\[\d+\\?\])?)} $name -> unit]} {
    return "logic, $unit"
  }
  return "logic, unnamed"
}

# unnamed logic takes the unit of the registers that its output drives
proc driven_unit {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      set name [[$load getInst] getName]
      if {[regexp {^\\?(u_[a-z_]+(?:\\?\[\d+\\?\])?)} $name -> unit]} {
        return $unit
      }
    }
  }
  return ""
}

set worst_x [lindex $worst(VDD) 0]
set worst_y [lindex $worst(VDD) 1]
set radius 25.0
array set band_power {}
array set near_power {}
array set all_power {}
set scene [sta::find_scene func_ss]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set class [cell_class $inst]
  if {$class eq "logic, unnamed"} {
    set unit [driven_unit $inst]
    if {$unit ne ""} {
      set class "logic, $unit"
    }
  }
  set power [lindex [sta::instance_power [sta::db_inst_to_sta $inst] $scene] 3]
  set all_power($class) [expr {[info exists all_power($class)] ? $all_power($class) + $power : $power}]
  if {$x > $band_left && $x < $band_right && $y < $macro_bottom} {
    set band_power($class) [expr {[info exists band_power($class)] ? $band_power($class) + $power : $power}]
  }
  if {hypot($x - $worst_x, $y - $worst_y) < $radius} {
    set near_power($class) [expr {[info exists near_power($class)] ? $near_power($class) + $power : $power}]
  }
}
proc total {name} {
  upvar $name table
  set sum 0.0
  foreach class [array names table] {
    set sum [expr {$sum + $table($class)}]
  }
  return $sum
}
puts $summary [format "\n%-32s %10s %10s %10s" class "near mW" "band mW" "die mW"]
foreach class [lsort [array names all_power]] {
  set near [expr {[info exists near_power($class)] ? $near_power($class) : 0.0}]
  set under [expr {[info exists band_power($class)] ? $band_power($class) : 0.0}]
  puts $summary [format "%-32s %10.3f %10.3f %10.3f" $class [expr {$near * 1e3}] [expr {$under * 1e3}] \
    [expr {$all_power($class) * 1e3}]]
}
puts $summary [format "%-32s %10.3f %10.3f %10.3f" total [expr {[total near_power] * 1e3}] \
  [expr {[total band_power] * 1e3}] [expr {[total all_power] * 1e3}]]

# share of each path in the drop
# The worst drop is a sum over the grid's resistors, each weighted by its own
# resistance, so a group's share is found by taking a tenth off the group's
# resistance and dividing the fall in the drop by a tenth. The analysis takes
# the resistances that set_layer_rc gives, so the kit's values are set again
# after each group.
source $::env(SET_RC_TCL)
set rc_file [open $::env(SET_RC_TCL)]
array set kit_resistance {}
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> kind layer value]} {
    set kit_resistance($layer) [list $kind $value]
  }
}
close $rc_file
set groups {
  "M1 and M2 rails" {M1 M2 V1}
  "M2 to M5 via stack" {V2 V3 V4}
  "M5 straps" {M5}
  "M5 to M6 vias" {V5}
  "M6 straps" {M6}
  "M6 to M7 vias" {V6}
  "M7 straps" {M7}
}
set scale 0.9
puts $summary [format "\n%-24s %10s %10s %10s %10s" "share of the worst drop" "VDD mV" "VDD %" "VSS mV" "VSS %"]
foreach net {VDD VSS} {
  set name [string tolower $net]
  set exact($net) [expr {1000.0 * abs([lindex $worst($net) 2] - ($net eq "VDD" ? 0.63 : 0.0))}]
}
set sum(VDD) 0.0
set sum(VSS) 0.0
foreach {label layers} $groups {
  foreach layer $layers {
    if {![info exists kit_resistance($layer)]} {
      error "ir causes: no resistance for $layer in $::env(SET_RC_TCL)"
    }
    lassign $kit_resistance($layer) kind value
    set_layer_rc -$kind $layer -resistance [expr {$value * $scale}]
  }
  set line [format "%-24s" $label]
  foreach net {VDD VSS} {
    set name [string tolower $net]
    rail_drop $net $reports/scaled_$name.csv
    set scaled [lindex [worst_point $reports/scaled_$name.csv [expr {$net eq "VDD" ? 0.63 : 0.0}]] 2]
    set scaled [expr {1000.0 * abs($scaled - ($net eq "VDD" ? 0.63 : 0.0))}]
    set share [expr {($exact($net) - $scaled) / (1.0 - $scale)}]
    set sum($net) [expr {$sum($net) + $share}]
    append line [format " %10.2f %10.1f" $share [expr {100.0 * $share / $exact($net)}]]
  }
  puts $summary $line
  foreach layer $layers {
    lassign $kit_resistance($layer) kind value
    set_layer_rc -$kind $layer -resistance $value
  }
}
file delete $reports/scaled_vdd.csv $reports/scaled_vss.csv
puts $summary [format "%-24s %10.2f %10.1f %10.2f %10.1f" "sum of the shares" $sum(VDD) \
  [expr {100.0 * $sum(VDD) / $exact(VDD)}] $sum(VSS) [expr {100.0 * $sum(VSS) / $exact(VSS)}]]
puts $summary [format "%-24s %10.2f %10s %10.2f" "worst drop" $exact(VDD) "" $exact(VSS)]
close $summary
puts [exec cat $reports/ir_causes.rpt]
