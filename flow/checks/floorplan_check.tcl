foreach input {PLACED_DB OUTLINE_FILE FABRIC_PINS} {
  if {![info exists ::env($input)] || ![file readable $::env($input)]} {
    error "floorplan check: $input is missing"
  }
}
read_db $::env(PLACED_DB)
source $::env(OUTLINE_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}
proc um {value} {
  expr {$value / $::dbu}
}
proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# outline
verdict outline [expr {$core_width > $core_height && abs($core_width / $core_height - 2.0) <= 0.05}] \
  [format "core %.3f x %.3f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]]

set tap_area 0.0
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set floorplan_use [expr {($outline_cell_area + $tap_area + $macro_area) / $core_area}]
set placed_use [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($floorplan_use - 0.47) <= 0.005}] \
  [format "%.2f %% at the floorplan with scan flops and taps (target 47 %%), %.2f %% placed" \
    [expr {100 * $floorplan_use}] [expr {100 * $placed_use}]]

# macros
proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[regexp $pattern [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}
proc pin_side {inst} {
  set box [box_um [$inst getBBox]]
  set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  set pin [[$inst findITerm clk] getBBox]
  expr {[um [$pin xMin]] < $centre ? "west" : "east"}
}
set banks [macros_of fakeram_256x128 {u_bank\W*(\d+)}]
set poison [macros_of fakeram_256x64 {u_poison\W.*u_ram\W*(\d+)}]
verdict macro_count [expr {[llength $banks] == 8 && [llength $poison] == 2}] \
  "[llength $banks] bank and [llength $poison] poison SRAMs"

set flush 1
set order 1
set facing 1
set channels {}
set gaps {}
set previous ""
foreach inst $banks {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {abs($y1 - $core_top) > 0.001} {
    set flush 0
  }
  if {$previous ne "" && $x0 <= [lindex [box_um [$previous getBBox]] 2]} {
    set order 0
  }
  set previous $inst
}
foreach {west east} $banks {
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" ||
      [pin_side $west] ne "east" || [pin_side $east] ne "west"} {
    set facing 0
  }
  lappend channels [expr {[lindex [box_um [$east getBBox]] 0] - [lindex [box_um [$west getBBox]] 2]}]
}
verdict bank_row [expr {$flush && $order}] "banks west to east by index, flush with the core's north edge"
verdict bank_pairs $facing "west bank of each pair MY, east bank R0, pins facing the channel"
verdict channels [expr {[tcl::mathfunc::min {*}$channels] >= 20.0 &&
  [tcl::mathfunc::max {*}$channels] - [tcl::mathfunc::min {*}$channels] <= 0.25}] \
  "channel widths [lmap width $channels { format %.2f $width }] um"

lassign [lmap inst $poison { box_um [$inst getBBox] }] upper lower
if {[lindex $upper 3] < [lindex $lower 3]} {
  lassign [list $upper $lower] lower upper
}
# stacked one above the other with a clearance for the pins at their meeting edges
set stack_gap [expr {[lindex $upper 1] - [lindex $lower 3]}]
set stacked [expr {abs([lindex $upper 0] - [lindex $lower 0]) < 0.001 &&
  $stack_gap >= 0.5 && $stack_gap <= 2.5 && abs([lindex $upper 3] - $core_top) < 0.001}]
set east_facing [expr {[lsearch -not -exact [lmap inst $poison { pin_side $inst }] east] < 0 &&
  [lsearch -not -exact [lmap inst $poison { $inst getOrient }] MY] < 0}]
set east_strip [expr {$core_right - [lindex $upper 2]}]
verdict poison [expr {$stacked && $east_facing && [lindex $upper 0] > [lindex [box_um [[lindex $banks end] getBBox]] 2]}] \
  [format "stacked east of bank 7, pins east, %.2f um to the east edge" $east_strip]
set west_band [expr {[lindex [box_um [[lindex $banks 0] getBBox]] 0] - $core_left}]
verdict band_ends [expr {$west_band >= 25.0 && $west_band <= 35.0 && $east_strip >= 16.0}] \
  [format "west band %.2f um, east strip %.2f um" $west_band $east_strip]

# keep-outs
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend hard [box_um [$blockage getBBox]]
  }
}
set kept 1
foreach {west east} [lrange $banks 1 end-1] {
  lappend gaps [list $west $east]
}
lappend gaps [list [lindex $banks end] [lindex $poison 0]]
set gap_widths {}
foreach pair $gaps {
  lassign $pair west east
  set left [lindex [box_um [$west getBBox]] 2]
  set right [lindex [box_um [$east getBBox]] 0]
  lappend gap_widths [format %.2f [expr {$right - $left}]]
  set covered 0
  foreach region $hard {
    lassign $region bx0 by0 bx1 by1
    if {$bx0 <= $left && $bx1 >= $right} {
      set covered 1
    }
  }
  if {!$covered || $right - $left >= 14.0} {
    set kept 0
  }
}
verdict back_to_back $kept "gaps $gap_widths um, each under a placement blockage"

set band_bottom [lindex [box_um [[lindex $banks 0] getBBox]] 1]
set short {}
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  if {$y1 > $band_bottom && $x1 - $x0 < 14.0} {
    lappend short [$row getName]
  }
}
verdict rows [expr {[llength $short] == 0}] "[llength $short] rows under 14 um beside the macros"

set macro_boxes [lmap inst [concat $banks $poison] { box_um [$inst getBBox] }]
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [box_um [$inst getBBox]]
  foreach macro $macro_boxes {
    lassign $macro x0 y0 x1 y1
    if {[overlaps $box [list [expr {$x0 - 1.9}] [expr {$y0 - 1.9}] [expr {$x1 + 1.9}] [expr {$y1 + 1.9}]]]} {
      incr crowded
    }
  }
}
verdict halo [expr {$crowded == 0}] "$crowded cells within 1.9 um of a macro"

# routing layers
set m7 [$tech findLayer M7]
set top_level [$m7 getRoutingLevel]
set above {}
foreach layer [$tech getLayers] {
  if {[$layer getName] in {M8 M9}} {
    lappend above [$layer getName]
  }
}
verdict stack [expr {[llength $above] == 0 && [$block getMaxRoutingLayer] <= $top_level && [$block getMaxRoutingLayer] > 0}] \
  "routing up to level [$block getMaxRoutingLayer] of M7's $top_level, M8 and M9 [expr {[llength $above] ? "present" : "absent"}]"

set high_shapes 0
set band_shapes 0
set band_box ""
set band_tracks [lsort -integer [[$block findTrackGrid $m7] getGridX]]
set first [expr {round([llength $band_tracks] / 3.0)}]
set last [expr {round(2.0 * [llength $band_tracks] / 3.0) - 1}]
set half_pitch [expr {[um [$m7 getPitch]] / 2}]
set band_left [expr {[um [lindex $band_tracks $first]] - $half_pitch}]
set band_right [expr {[um [lindex $band_tracks $last]] + $half_pitch}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && ![$obstruction isExceptPGNetsObstruction]} {
    set band_box [box_um $box]
  }
}
proc count_shape {layer box} {
  if {[$layer getType] ne "ROUTING" && [$layer getType] ne "CUT"} return
  if {[$layer getRoutingLevel] > $::top_level ||
      ([$layer getType] eq "CUT" && [[$layer getUpperLayer] getRoutingLevel] > $::top_level)} {
    incr ::high_shapes
  }
  if {[$layer getName] eq "M7" && $::band_box ne "" && [overlaps [box_um $box] $::band_box]} {
    incr ::band_shapes
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
          count_shape [$via_box getTechLayer] $via_box
        }
      } else {
        count_shape [$box getTechLayer] $box
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      count_shape [$box getTechLayer] $box
    }
  }
}
verdict top_layer [expr {$high_shapes == 0}] "$high_shapes supply or pin shapes above M7"
if {$band_box eq ""} {
  verdict m7_band 0 "no M7 routing blockage for every net"
} else {
  lassign $band_box bx0 by0 bx1 by1
  set placed [expr {abs($bx0 - $band_left) < 0.001 && abs($bx1 - $band_right) < 0.001 &&
    $by0 <= $die_bottom && $by1 >= $die_top}]
  verdict m7_band [expr {$placed && $band_shapes == 0}] \
    [format "blockage %.3f to %.3f um over M7 tracks %d to %d of %d, %d shapes in it" \
      $bx0 $bx1 $first $last [llength $band_tracks] $band_shapes]
}

# pins
proc edge_of {bterm} {
  lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
  global die_left die_bottom die_right die_top
  if {$y0 <= $die_bottom} { return south }
  if {$y1 >= $die_top} { return north }
  if {$x0 <= $die_left} { return west }
  if {$x1 >= $die_right} { return east }
  return inside
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -regexp -- $name {
    {^(req|rsp)[01]_} { set expected south }
    {^(clk|rst_n)$} { set expected south }
    {^psn_} { set expected east }
    {^(rstc_|ring_|scan_)} { set expected west }
    default { set expected unknown }
  }
  if {[edge_of $bterm] ne $expected} {
    lappend misplaced "$name [edge_of $bterm]"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"

proc bits_of {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base bit] && $base eq $name} {
      lappend bits $bit
    }
  }
  lmap bit [lsort -integer $bits] { string cat $name "\[$bit\]" }
}
set expected {}
foreach group {rsp0 req0 clock req1 rsp1} {
  if {$group eq "clock"} {
    lappend expected clk rst_n
    continue
  }
  lappend expected ${group}_valid ${group}_ready {*}[bits_of ${group}_flit]
}
set south {}
foreach bterm [$block getBTerms] {
  if {[edge_of $bterm] eq "south"} {
    lassign [box_um [$bterm getBBox]] x0
    lappend south [list $x0 [$bterm getName]]
  }
}
set south [lmap entry [lsort -real -index 0 $south] { lindex $entry 1 }]
set first_difference [lsearch -exact [lmap have $south want $expected { expr {$have eq $want} }] 0]
verdict south_order [expr {$first_difference < 0}] \
  "[llength $south] south pins, first difference at [expr {$first_difference < 0 ? "none" : $first_difference}]"

set csv [open $::env(FABRIC_PINS)]
gets $csv
set written {}
while {[gets $csv line] >= 0} {
  lappend written [lindex [split $line ,] 1]
}
close $csv
verdict fabric_pins [expr {$written eq $south}] "[llength $written] ports in the written pin order"

# scan
# buffer levels from the port to the net, or -1 where the net is not driven
# by the port through buffers and pairs of inverters
proc levels_from {net port} {
  set inverted 0
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$inverted ? -1 : $depth}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB\d|INV|CKINVDC)} [[$driver getMaster] getName] -> kind]} {
      return -1
    }
    if {$kind in {INV CKINVDC}} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return -1
}
set plain {}
set loose {}
set scan_count 0
set deepest 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {![string match SDF* [$master getName]]} {
    lappend plain [$inst getName]
    continue
  }
  incr scan_count
  set levels [levels_from [[$inst findITerm SE] getNet] scan_en]
  if {[[$inst findITerm SI] getNet] eq "NULL" || $levels < 0} {
    lappend loose [$inst getName]
  }
  set deepest [expr {max($deepest, $levels)}]
}
verdict scan [expr {[llength $plain] == 0 && [llength $loose] == 0 && $scan_count > 0}] \
  "$scan_count scan flops, [llength $plain] flops without scan, [llength $loose] with SI loose or SE off scan_en, scan_en up to $deepest buffers deep"

puts "floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
