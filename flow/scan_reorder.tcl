# chain order by leaf net
# Each chain keeps its flops and its ends, but the flops on one leaf net of
# the built tree now follow each other. A shift from a flop on another leaf
# net meets that net's skew, and on final-5 such hops needed 7,474 hold
# cells where hops inside a leaf net needed 1,233. The leaf groups keep the
# order of their mean place in the stitched chain, so the chain still snakes
# through its strip.

proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set buffers {}
  set tail ""
  while {1} {
    if {"scan_in\[$chain\]" in [lmap bterm [$net getBTerms] { $bterm getName }]} break
    set driver [scan_driver $net]
    if {$driver eq ""} {
      error "scan reorder: chain $chain has no driver on net [$net getName]"
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } else {
      if {![llength $flops]} {
        set tail [scan_single_input $inst]
      } else {
        lappend buffers $inst
      }
      set net [[scan_single_input $inst] getNet]
    }
  }
  if {$tail eq ""} {
    error "scan reorder: scan_out\[$chain\] is not driven through a buffer"
  }
  list [lreverse $flops] $buffers $tail [[[lindex $flops end] findITerm SI] getNet]
}

proc leaf_order {flops} {
  set groups {}
  set position 0
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $position $flop]
    incr position
  }
  set ranked {}
  dict for {leaf members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
    lappend ranked [list $mean [lmap member $members { lindex $member 1 }]]
  }
  set order {}
  foreach group [lsort -real -index 0 $ranked] {
    lappend order {*}[lindex $group 1]
  }
  return [list $order [dict size $groups]]
}

set block [ord::get_db_block]
set removed 0
set report {}
for {set chain 0} {$chain < 9} {incr chain} {
  lassign [chain_flops $chain] flops buffers tail head
  lassign [leaf_order $flops] order leaves
  set order [lmap inst [end_clear_of_synchronizers [lmap inst $order { list $inst }]] { lindex $inst 0 }]
  if {[llength $order] != [llength $flops]} {
    error "scan reorder: chain $chain lost flops"
  }

  set hops_before 0
  set hops_after 0
  foreach list [list $flops $order] count {hops_before hops_after} {
    set previous ""
    foreach inst $list {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr $count
      }
      set previous $leaf
    }
  }

  set previous $head
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous

  # buffers that only served the old order
  set pending $buffers
  while {[llength $pending]} {
    set next {}
    foreach inst $pending {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
      set input [[scan_single_input $inst] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set driver [expr {$input eq "NULL" ? "" : [scan_driver $input]}]
      if {$driver ne "" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        lappend next [$driver getInst]
      }
    }
    set pending $next
  }
  lappend report "chain $chain: [llength $order] flops on $leaves leaf nets, $hops_before hops between leaf nets before, $hops_after after"
}
puts "scan reorder: [join $report {; }]; $removed buffers removed"
