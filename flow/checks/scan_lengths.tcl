if {[llength $argv] != 3} {
  puts stderr "usage: scan_lengths.tcl CHAINS NETLIST CHAIN_COUNT"
  exit 2
}
lassign $argv chains netlist chain_count

proc fail {text} {
  puts stderr "scan lengths: $text"
  exit 1
}

# chain list
set channel [open $chains r]
gets $channel header
if {$header ne "chain,position,instance"} {
  fail "$chains does not start with chain,position,instance"
}
set lengths {}
set number 1
while {[gets $channel line] >= 0} {
  incr number
  if {![regexp {^(\d+),(\d+),(\S+)$} $line -> chain position instance]} {
    fail "line $number of $chains is not chain,position,instance: $line"
  }
  if {$chain >= $chain_count} {
    fail "line $number names chain $chain, and the block has $chain_count"
  }
  set expected [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}]
  if {$position != $expected} {
    fail "line $number gives position $position of chain $chain where $expected follows"
  }
  dict set lengths $chain [expr {$position + 1}]
}
close $channel

# every scan flop of the netlist in some chain
set flops 0
set channel [open $netlist r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*SDF\w+\s} $line]} {
    incr flops
  }
}
close $channel
set listed [tcl::mathop::+ 0 {*}[dict values $lengths]]
if {$listed != $flops} {
  fail "the chains list $listed flops, and the netlist holds $flops"
}

# chains left out of the list get no argument, which the bench fails
set arguments {}
dict for {chain length} $lengths {
  lappend arguments "+length$chain=$length"
}
puts [join [lsort -dictionary $arguments] " "]
