# Repeaters for nets that bridge two channels above the SRAMs.
#
# Each channel between two facing SRAMs holds its banks' logic. The placer
# and the repairs measure a net as if its wire could run straight over the
# macros, so a few nets join cells in the upper parts of two channels, and
# their buffers stand in a chain along the core's north edge. Over the
# macros the power grid takes M5 and M6, and under the reserved band M7 as
# well, so the router takes such a net down one channel, along the south
# strip and up the other, about 300 um. The repair judges it by the straight
# estimate and finds nothing to do (run route-4). For such a net over the
# slew limit on the extracted wires, or within a quarter of it, a repeater is
# set in the south strip below the mouth of each channel that the net joins:
# one after the driver for all loads outside the driver's channel, and one in
# front of the loads in each other channel. Every wire of the net then runs straight along a
# channel or along the south strip, where estimate and router agree.

# the macros' lower edge and the x extent of each channel, in database units
proc channel_boxes {block banks} {
  set bottom {}
  set channels {}
  for {set k 0} {$k < $banks / 2} {incr k} {
    set sides {}
    foreach bank [list [expr {2 * $k}] [expr {2 * $k + 1}]] {
      set inst [$block findInst "u_bank\[$bank\].u_ram.u_macro"]
      if {$inst eq "NULL"} {
        error "channel bridges: no macro for bank $bank"
      }
      lappend sides [$inst getBBox]
      lappend bottom [[$inst getBBox] yMin]
    }
    lappend channels [list [[lindex $sides 0] xMax] [[lindex $sides 1] xMin]]
  }
  return [list [tcl::mathfunc::min {*}$bottom] $channels]
}

# the channel whose upper part, above floor, holds the cell, or -1
proc channel_of {inst floor channels} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < $floor} {
    return -1
  }
  for {set k 0} {$k < [llength $channels]} {incr k} {
    lassign [lindex $channels $k] left right
    if {$x >= $left && $x < $right} {
      return $k
    }
  }
  return -1
}

# The pins of a slew report of report_check_types, as {instance pin} pairs.
# The report lists one pin a line; a line that fits no known form is an
# error, and the ECO shows that on a bad line before each use.
proc parse_slew_report {report} {
  set pins {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} continue
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> inst_name pin_name]} {
      error "channel bridges: unparsed line in the slew report: $line"
    }
    lappend pins [list $inst_name $pin_name]
  }
  return $pins
}

# Nets of the pins over the slew limit at any scene; the number of pins must
# be the timer's own count.
proc slew_violation_nets {} {
  set block [ord::get_db_block]
  if {![catch {parse_slew_report "max slew\nu_a/A 320.00 401.00 -81.00"}]} {
    error "channel bridges: the slew report parser took a line without its verdict"
  }
  tee -variable report -quiet {report_check_types -max_slew -violators}
  set pins [parse_slew_report $report]
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "channel bridges: [llength $pins] pins in the slew report, [sta::max_slew_violation_count] counted"
  }
  set nets {}
  foreach entry $pins {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "channel bridges: no pin $inst_name/$pin_name"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return [list [llength $pins] $nets]
}

# A buffer of the given master at x y (um) in front of the given input pins,
# which leave their net for the buffer's output.
proc repeat_in_front {master iterms x y name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# the largest slew at the net's input pins, at the first scene
proc net_input_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Repeaters for each net between two channels, that is with pins more than
# margin_um above the macros' lower edge in two channels, which is over the
# slew limit or whose slew exceeds near_ps. Returns the pins over the limit,
# the nets between channels, those of them over the limit or near it, and
# the repeaters.
proc repeat_channel_bridges {banks margin_um near_ps master_name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "channel bridges: no cell $master_name"
  }
  lassign [channel_boxes $block $banks] bottom channels
  set floor [expr {$bottom + round($margin_um * $dbu)}]
  set below [expr {double($bottom) / $dbu - 3.0}]
  lassign [slew_violation_nets] pins violating
  set bridges 0
  set repeated 0
  set repeaters 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver_channel -1
    set loads [dict create]
    set found {}
    foreach iterm [$net getITerms] {
      set k [channel_of [$iterm getInst] $floor $channels]
      if {$k >= 0 && [lsearch -exact $found $k] < 0} {
        lappend found $k
      }
      if {[$iterm isOutputSignal]} {
        set driver_channel $k
      } elseif {[$iterm isInputSignal]} {
        dict lappend loads $k $iterm
      }
    }
    if {[llength $found] < 2} continue
    incr bridges
    if {[lsearch -exact $violating $net] < 0 && [net_input_slew $net] <= $near_ps} continue
    incr repeated
    set name [regsub -all {[^A-Za-z0-9]} [$net getName] _]
    # one repeater in front of the loads in each other channel
    set outside {}
    dict for {k iterms} $loads {
      if {$k == $driver_channel} continue
      if {$k < 0} {
        lappend outside {*}$iterms
        continue
      }
      lassign [lindex $channels $k] left right
      set x [expr {double($left + $right) / 2 / $dbu}]
      lappend outside [repeat_in_front $master $iterms $x $below "bridge_${name}_$k"]
      incr repeaters
    }
    # one after the driver for all that lies outside its channel
    if {$driver_channel >= 0 && [llength $outside]} {
      lassign [lindex $channels $driver_channel] left right
      set x [expr {double($left + $right) / 2 / $dbu}]
      repeat_in_front $master $outside $x $below "bridge_${name}_d"
      incr repeaters
    }
  }
  return [list $pins $bridges $repeated $repeaters]
}
