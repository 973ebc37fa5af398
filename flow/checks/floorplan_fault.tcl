read_db $::env(PLACED_DB)
set block [ord::get_db_block]

switch $::env(FAULT) {
  macro {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {u_bank\W*1\W} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        puts "fault: [$inst getName] turned to MY"
      }
    }
  }
  pin {
    set pins [lmap name {req0_flit[4] req0_flit[5]} {
      lindex [[$block findBTerm $name] getBPins] 0
    }]
    set shapes [lmap pin $pins {
      set box [lindex [$pin getBoxes] 0]
      list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    foreach pin $pins shape [lreverse $shapes] {
      odb::dbBox_destroy [lindex [$pin getBoxes] 0]
      odb::dbBox_create $pin {*}$shape
    }
    puts "fault: req0_flit\[4\] and req0_flit\[5\] swapped"
  }
  default {
    error "fault: unknown fault $::env(FAULT)"
  }
}

write_db $::env(DAMAGED_DB)
