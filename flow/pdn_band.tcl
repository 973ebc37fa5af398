# wider M6 straps over the M7 band
# One pair of M6 supply straps in each `every`, counted from `first`, between
# bottom and top is drawn 0.544 um wide from left to right, on the same centre line, so that
# the vias to M5 and M7 stay as the grid made them. The kit allows M6 only as
# rectangles, so the narrow strap is cut back on both sides of the wide one,
# and the vias over the cuts are removed. The narrow pairs between the wide
# ones leave M6 tracks to signals.
proc widen_band_straps {width pitch every first left right bottom top} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set m6 [$tech findLayer M6]
  set half [expr {round($width * $dbu / 2)}]
  set left [expr {round($left * $dbu)}]
  set right [expr {round($right * $dbu)}]
  set cut [expr {round(0.2 * $dbu)}]

  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m6 || [$box getDX] <= [$box getDY]} continue
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$centre - $half < round($bottom * $dbu) || $centre + $half > round($top * $dbu)} continue
        if {[$box xMin] >= $left - $cut || [$box xMax] <= $right + $cut} continue
        lappend straps [list $centre $swire $box]
      }
    }
  }
  if {$straps eq ""} {
    return 0
  }

  set straps [lsort -integer -index 0 $straps]
  set origin [lindex $straps 0 0]
  set count 0
  foreach strap $straps {
    lassign $strap centre swire box
    if {(int(($centre - $origin) / ($pitch * $dbu)) - $first) % $every != 0} continue
    set narrow_bottom [$box yMin]
    set narrow_top [$box yMax]
    set strap_left [$box xMin]
    set strap_right [$box xMax]

    # vias to M6 over the two cuts
    set doomed {}
    foreach via [$swire getWires] {
      if {![$via isVia]} continue
      set definition [$via getBlockVia]
      if {$definition eq "NULL"} {
        set definition [$via getTechVia]
      }
      if {[$definition getBottomLayer] ne $m6 && [$definition getTopLayer] ne $m6} continue
      if {[$via yMax] <= $narrow_bottom || [$via yMin] >= $narrow_top} continue
      if {([$via xMax] > $left - $cut && [$via xMin] < $left) ||
          ([$via xMax] > $right && [$via xMin] < $right + $cut)} {
        lappend doomed $via
      }
    }
    foreach via $doomed {
      odb::dbSBox_destroy $via
    }

    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $m6 $strap_left $narrow_bottom [expr {$left - $cut}] $narrow_top STRIPE
    odb::dbSBox_create $swire $m6 $left [expr {$centre - $half}] $right [expr {$centre + $half}] STRIPE
    odb::dbSBox_create $swire $m6 [expr {$right + $cut}] $narrow_bottom $strap_right $narrow_top STRIPE
    incr count
  }
  return $count
}
