foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)

set design $::env(DESIGN_NAME)
set views $::env(HANDOFF_DIR)
set work $::env(WORK_DIR)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
file mkdir $views $work

proc microns {value} {
  set text [format %.3f [expr {double($value) / $::dbu}]]
  return [regsub {\.?0+$} $text ""]
}

# parasitics
# ASAP7 has one set of extraction rules, so the one file serves SS, TT and FF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$design.spef
puts "handoff: $design.spef extracted with [file tail $::env(RCX_RULES)], the one rule set for SS, TT and FF"

# reserved M7 band, as the floorplan derives it
set m7 [$tech findLayer M7]
set tracks [lsort -integer [[$block findTrackGrid $m7] getGridX]]
set first [expr {round([llength $tracks] / 3.0)}]
set last [expr {round(2.0 * [llength $tracks] / 3.0) - 1}]
set half_pitch [expr {[$m7 getPitch] / 2}]
set band_left [expr {[lindex $tracks $first] - $half_pitch}]
set band_right [expr {[lindex $tracks $last] + $half_pitch}]
set die [$block getDieArea]
set held {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$held ne [list [list $band_left [$die yMin] $band_right [$die yMax]]]} {
  error "handoff: M7 obstructions $held in the layout, expected the band from $band_left to $band_right over the die alone"
}

# abstract
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

# The abstract writer blocks every layer in use over the whole die, M7 and the
# reserved band included, so the band is cut out of the M7 obstruction here.
# The cut reaches half the M7 spacing past each edge of the band, so that the
# top can use the outermost band tracks.
set cut_left [expr {$band_left - [$m7 getSpacing] / 2}]
set cut_right [expr {$band_right + [$m7 getSpacing] / 2}]
set source [open $work/abstract.lef]
set lines [split [read $source] \n]
close $source
set abstract {}
set section ""
set layer ""
set m7_rects 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    set section ""
  } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$section eq "obs" && $layer eq "M7" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
    incr m7_rects
    lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set pieces {}
    if {$x1 <= $cut_left || $x0 >= $cut_right} {
      lappend pieces [list $x0 $x1]
    } else {
      if {$x0 < $cut_left} {
        lappend pieces [list $x0 $cut_left]
      }
      if {$x1 > $cut_right} {
        lappend pieces [list $cut_right $x1]
      }
    }
    foreach piece $pieces {
      lassign $piece left right
      lappend abstract "${indent}RECT  [microns $left] [microns $y0] [microns $right] [microns $y1] ;"
    }
    continue
  }
  lappend abstract $line
}
if {$m7_rects == 0} {
  error "handoff: the abstract has no M7 obstruction to cut the band from"
}
set target [open $views/$design.lef w]
puts -nonewline $target [join $abstract \n]
close $target
puts [format "handoff: abstract with the M7 band %s to %s um open (tracks %d to %d of %d), obstruction cut from %s to %s um" \
  [microns $band_left] [microns $band_right] $first $last [llength $tracks] [microns $cut_left] [microns $cut_right]]

# fabric pin order
# The floorplan writes the order from the list that places the pins, so that
# file is handed off as it is, once every row is found on the south edge of
# the final layout, west to east, with nothing left out.
set source [open $::env(FLOORPLAN_PINS)]
set text [string trimright [read $source] \n]
close $source
set rows [split $text \n]
if {[lindex $rows 0] ne "order,port,edge,layer,x_um,y_um"} {
  error "handoff: $::env(FLOORPLAN_PINS) has the header '[lindex $rows 0]'"
}
set south [$die yMin]
set listed {}
set last_x ""
set order 0
foreach row [lrange $rows 1 end] {
  if {![regexp {^(\d+),([^,]+),south,([^,]+),([-0-9.]+),([-0-9.]+)$} $row -> place name layer x y] || $place != $order} {
    error "handoff: row '$row' of $::env(FLOORPLAN_PINS) is not row $order of a south pin"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "handoff: $name of the floorplan's list is no port of the final layout"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set center_x [format %.3f [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]]
  set center_y [format %.3f [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  if {[$box yMin] != $south || [[$box getTechLayer] getName] ne $layer || $center_x ne $x || $center_y ne $y} {
    error "handoff: $name stands at $center_x $center_y um on [[$box getTechLayer] getName] in the final layout, the floorplan's list gives $x $y um on $layer"
  }
  if {$last_x ne "" && [$box xMin] <= $last_x} {
    error "handoff: $name is not east of the pin before it"
  }
  set last_x [$box xMin]
  lappend listed $name
  incr order
}
set unlisted {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] == $south && [$bterm getName] ni $listed} {
        lappend unlisted [$bterm getName]
      }
    }
  }
}
if {[llength $unlisted]} {
  error "handoff: [llength $unlisted] south-edge pins not in the floorplan's list, such as [lindex $unlisted 0]"
}
set target [open $views/fabric_pins.csv w]
puts $target $text
close $target
puts "handoff: fabric_pins.csv from the floorplan, $order pins found on the south edge of the final layout in its order"
