source [file join [file dirname [info script]] stage_setup.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]

# clock port behind every scan flop
proc clock_port {net} {
  global clock_ports
  if {[info exists clock_ports($net)]} {
    return $clock_ports($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set port [clock_port [[$inst findITerm CLK] getNet]]
    } else {
      set port [clock_port [[scan_single_input $inst] getNet]]
    }
  }
  set clock_ports($net) $port
  return $port
}

set flops(clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists flops($port)]} {
    error "scan stitch: [$inst getName] is clocked from $port"
  }
  set box [$inst getBBox]
  lappend flops($port) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [[[$inst findITerm CLK] getNet] getName]]
}

# chain order
# A chain runs east through the upper half of its strip and comes back west
# through the lower half, so that both ends lie near the scan pins on the west
# edge. Each half is taken in tiles 20 um wide, and inside a tile the flops of
# one clock gate follow each other. Neighbours behind the same gate share most
# of their clock path, which keeps shift hold repair small.
proc snake {flops eastward} {
  set width [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set tiles {}
  foreach flop $flops {
    dict lappend tiles [expr {[lindex $flop 1] / $width}] $flop
  }
  set order {}
  set upward 1
  foreach tile [lsort -integer [expr {$eastward ? "-increasing" : "-decreasing"}] [dict keys $tiles]] {
    set direction [expr {$upward ? "-increasing" : "-decreasing"}]
    set groups {}
    foreach flop [dict get $tiles $tile] {
      dict lappend groups [lindex $flop 3] $flop
    }
    set ranked {}
    dict for {clock members} $groups {
      set heights [lmap flop $members { lindex $flop 2 }]
      lappend ranked [list [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}] $members]
    }
    foreach group [lsort -real $direction -index 0 $ranked] {
      lappend order {*}[lsort -integer $direction -index 2 [lindex $group 1]]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

proc chain_order {flops} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  concat [snake [lrange $flops $half end] 1] [snake [lrange $flops 0 $half-1] 0]
}

# The crossings check fails a chain whose last flop is a synchronizer's, so
# such a flop is taken back into the chain and the nearest plain flop ends it.
proc end_clear_of_synchronizers {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp {(^|\.)u_sync_\w+\.} [[lindex $order $index 0] getName]]} break
  }
  if {$index < 0} {
    error "scan stitch: a chain holds synchronizer flops alone"
  }
  concat [lreplace $order $index $index] [list [lindex $order $index]]
}

# eight strips of equal count on clk, in the order of the scan_in pins
set core_chains 8
set ring_chain 8
proc pin_y {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}
set core_pins {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend core_pins [list $chain [pin_y "scan_in\[$chain\]"]]
}
set by_height [lsort -integer -index 2 $flops(clk)]
set total [llength $by_height]
set strip 0
foreach entry [lsort -integer -index 1 $core_pins] {
  set first [expr {$strip * $total / $core_chains}]
  set last [expr {($strip + 1) * $total / $core_chains - 1}]
  set order([lindex $entry 0]) [end_clear_of_synchronizers [chain_order [lrange $by_height $first $last]]]
  incr strip
}
set order($ring_chain) [end_clear_of_synchronizers [chain_order $flops(ring_clk)]]

# stitch
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  $bterm getNet
}
set removed_ties 0
foreach chain [lsort -integer [array names order]] {
  set previous [port_net "scan_in\[$chain\]"]
  foreach entry $order($chain) {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the buffer that held scan_out low now drives it from the last flop
  set output [port_net "scan_out\[$chain\]"]
  set driver [scan_driver $output]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan stitch: scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer_input [scan_single_input [$driver getInst]]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
      incr removed_ties
    }
  }
}
puts "scan stitch: [llength $flops(clk)] flops on clk, [llength $flops(ring_clk)] on ring_clk, $removed_ties tie cells removed"

# port buffers, and buffer trees for scan_en, the chains and scan_out
# Case analysis would keep scan_en out of the repair, so it is lifted for this
# step alone.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
foreach {mode level} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $level [get_ports scan_en]
}

detailed_placement
check_placement
global_connect

set lengths [write_scan_chains $::env(RESULTS_DIR)/scan_chains.txt [expr {$core_chains + 1}]]
puts "scan stitch: chain lengths $lengths"

set enable_buffers 0
set pending [list [port_net scan_en]]
set depth 0
while {[llength $pending]} {
  set next {}
  foreach net $pending {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr enable_buffers
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $next]} {
    incr depth
  }
  set pending $next
}

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb

estimate_parasitics -placement
stage_report scan [list \
  chain_lengths [join $lengths ,] \
  scan_en_buffers $enable_buffers \
  scan_en_levels $depth]
