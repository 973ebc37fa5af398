proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc scan_single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "scan chains: [$inst getName] is not a buffer or an inverter"
  }
  return [lindex $inputs 0]
}

# Walks every chain back from scan_out to scan_in and writes its order. Buffers
# may sit between flops, and inverters only in pairs, so that the data inverts
# exactly once at each flop, through its QN.
proc write_scan_chains {path chains} {
  set block [ord::get_db_block]
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set out [open $path w]
  puts $out "chain,position,instance"
  set seen 0
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set order {}
    set inverters 0
    for {set steps 0} {$steps <= 4 * $scan_flops} {incr steps} {
      set ports [lmap bterm [$net getBTerms] { $bterm getName }]
      if {"scan_in\[$chain\]" in $ports} {
        break
      }
      set driver [scan_driver $net]
      if {$driver eq ""} {
        error "scan chains: chain $chain ends at net [$net getName] without reaching scan_in\[$chain\]"
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        if {$inverters % 2} {
          error "scan chains: an odd number of inverters after [$inst getName] in chain $chain"
        }
        set inverters 0
        lappend order [$inst getName]
        set net [[$inst findITerm SI] getNet]
      } else {
        # repair can size a data inverter to a clock inverter (CKINVDC)
        if {[regexp {^(CK)?INV} $master]} {
          incr inverters
        }
        set net [[scan_single_input $inst] getNet]
      }
      if {$net eq "NULL"} {
        error "scan chains: an input is open in chain $chain"
      }
    }
    if {$steps > 4 * $scan_flops} {
      error "scan chains: chain $chain runs in a loop"
    }
    if {$inverters % 2} {
      error "scan chains: an odd number of inverters after scan_in\[$chain\]"
    }
    # names as the netlist writes them, without the database's escapes
    set position 0
    foreach name [lreverse $order] {
      puts $out "$chain,$position,[string map {\\ {}} $name]"
      incr position
    }
    lappend lengths [llength $order]
    incr seen [llength $order]
  }
  close $out
  if {$seen != $scan_flops} {
    error "scan chains: the chains hold $seen flops of $scan_flops"
  }
  return $lengths
}
