proc copy_with {from to old new} {
  set channel [open $from]
  set text [read $channel]
  close $channel
  set count [regsub -all -line $old $text $new text]
  if {$count != 1} {
    error "fault: '$old' is found $count times in $from, not once"
  }
  set channel [open $to w]
  puts -nonewline $channel $text
  close $channel
}

proc macro_named {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "fault: no macro matches $pattern"
}

proc move_by {inst dx dy} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
  puts [format "fault: %s moved by %.3f, %.3f um" [$inst getName] $dx $dy]
}

switch $::env(FAULT) {
  port {
    # a port of a third request interface, which the slice does not have
    copy_with $::env(SDC_FILE) $::env(DAMAGED_SDC) {^(port_budget \$core 500 \[get_ports \{req0_valid) } \
      "set_input_delay -clock clk -max 500 \[get_ports req2_valid\]\n\\1 "
    puts "fault: input delay on the missing port req2_valid"
  }
  input_delay {
    copy_with $::env(SDC_FILE) $::env(DAMAGED_SDC) {^port_budget \$core 550 \[get_ports psn_ready\] } \
      "port_budget \$core 550 {} "
    puts "fault: psn_ready left without an input delay"
  }
  output_delay {
    copy_with $::env(SDC_FILE) $::env(DAMAGED_SDC) {^(port_budget \$core \S+ \[get_ports psn_ready\]) .*$} {\1 {}}
    puts "fault: psn_valid and psn_data left without an output delay"
  }
  overlap {
    read_db $::env(PLACED_DB)
    set west [macro_named {^u_bank\W*0\W}]
    set east [macro_named {^u_bank\W*1\W}]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set gap [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMin]) / $dbu}]
    move_by $east [expr {8.316 - $gap}] 0
  }
  off_core {
    read_db $::env(PLACED_DB)
    move_by [macro_named {^u_poison\W.*u_ram\W*0\W}] 0 1.08
  }
  off_grid {
    read_db $::env(PLACED_DB)
    move_by [macro_named {^u_bank\W*0\W}] 0.027 0
  }
  supply {
    read_db $::env(PLACED_DB)
    set cells [lmap inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] ne "CORE" || [$inst findITerm VDD] eq "NULL"} continue
      set inst
    }]
    if {[llength $cells] == 0} {
      error "fault: no cell with a VDD pin"
    }
    set inst [lindex $cells 0]
    [$inst findITerm VDD] disconnect
    puts "fault: VDD of [$inst getName] disconnected"
  }
  default {
    error "fault: unknown fault $::env(FAULT)"
  }
}

if {[info exists ::env(DAMAGED_DB)]} {
  write_db $::env(DAMAGED_DB)
}
