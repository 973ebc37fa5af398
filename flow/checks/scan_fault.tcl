if {[llength $argv] != 6} {
  puts stderr "usage: scan_fault.tcl NETLIST CHAINS COPY swap|cut CHAIN POSITION"
  exit 2
}
lassign $argv netlist chains copy fault chain position

# A swap exchanges the scan inputs of the flop at POSITION and the one 40
# places further on, so that the flops between them close into a loop and the
# chain loses 40 flops. A cut leaves the scan input of one flop open.
set offset 40
switch $fault {
  swap {set positions [list $position [expr {$position + $offset}]]}
  cut {set positions [list $position]}
  default {
    puts stderr "scan fault: unknown fault $fault"
    exit 2
  }
}

set names {}
set channel [open $chains r]
while {[gets $channel line] >= 0} {
  lassign [split $line ,] row_chain row_position instance
  if {$row_chain eq $chain && $row_position in $positions} {
    dict set names $instance $row_position
  }
}
close $channel
if {[dict size $names] != [llength $positions]} {
  puts stderr "scan fault: chain $chain has no flop at [join $positions { or }]"
  exit 1
}

set channel [open $netlist r]
set lines [split [read $channel] "\n"]
close $channel

# line of the scan input of each chosen flop
set inputs {}
set current ""
set index 0
foreach line $lines {
  if {[regexp {^\s*SDF\w+\s+\\?(\S+)\s+\(} $line -> instance]} {
    set current [expr {[dict exists $names $instance] ? $instance : ""}]
  }
  if {$current ne "" && [regexp {\.SI\(([^()]*)\)} $line -> net]} {
    dict set inputs [dict get $names $current] [list $index $net $current]
    set current ""
  }
  incr index
}
if {[dict size $inputs] != [llength $positions]} {
  puts stderr "scan fault: the netlist lacks the scan input of [join [dict keys $names] {, }]"
  exit 1
}

if {$fault eq "swap"} {
  lassign [dict get $inputs [lindex $positions 0]] first_line first_net first_name
  lassign [dict get $inputs [lindex $positions 1]] second_line second_net second_name
  lset lines $first_line [string map [list ".SI($first_net)" ".SI($second_net)"] [lindex $lines $first_line]]
  lset lines $second_line [string map [list ".SI($second_net)" ".SI($first_net)"] [lindex $lines $second_line]]
  puts "scan fault: scan inputs of $first_name and $second_name swapped in chain $chain"
} else {
  lassign [dict get $inputs $position] line_index net name
  lset lines $line_index [string map [list ".SI($net)" ".SI()"] [lindex $lines $line_index]]
  puts "scan fault: scan input of $name left open in chain $chain"
}

set channel [open $copy w]
puts -nonewline $channel [join $lines "\n"]
close $channel
