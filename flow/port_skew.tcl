set ::clock_tree_built 1
source [file join [file dirname [info script]] stage_setup.tcl]
read_spef $::env(ROUTED_SPEF)

# port registers and their interface
set interfaces {}
foreach port [get_ports * -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk rst_n ring_rst_n scan_en}} continue
  foreach pin [get_fanout -from $port -endpoints_only] {
    dict lappend interfaces [regsub {/[^/]+$} [get_full_name $pin] /CLK] [regsub {(\[\d+\])?$} $name ""]
  }
}
foreach port [get_ports * -filter "direction == output"] {
  set name [get_full_name $port]
  foreach pin [get_fanin -to $port -startpoints_only] {
    if {[string match */CLK [get_full_name $pin]]} {
      dict lappend interfaces [get_full_name $pin] [regsub {(\[\d+\])?$} $name ""]
    }
  }
}

# clock gate and leaf buffer of a register
proc clock_branch {clock_pin} {
  set gate "none"
  set leaf ""
  set pin $clock_pin
  for {set depth 0} {$depth < 40} {incr depth} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {![llength $drivers]} break
    set driver [lindex $drivers 0]
    set inst [get_full_name [get_cells -of_objects $driver]]
    set master [get_property [get_cells $inst] ref_name]
    if {$leaf eq ""} {
      set leaf $inst
    }
    if {[string match ICG* $master]} {
      set gate [regsub {\.u_icg$} $inst ""]
      break
    }
    set inputs [get_pins -of_objects [get_cells $inst] -filter "direction == input"]
    set pin [get_full_name [lindex $inputs 0]]
  }
  return [list $gate $leaf]
}

foreach scene {func_ss func_ff} {
  foreach clock {clk ring_clk} {
    set sinks [dict get [::clock_arrival::sinks $clock] $scene]
    set latencies [dict values $sinks]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set rows {}
    dict for {pin latency} $sinks {
      set name [get_full_name $pin]
      if {[dict exists $interfaces $name]} {
        lappend rows [list [expr {$latency - $mean}] $name [lsort -unique [dict get $interfaces $name]]]
      }
    }
    if {![llength $rows]} {
      error "port skew: no port register on $clock"
    }
    set rows [lsort -real -index 0 $rows]
    puts [format "port skew: %s %s mean %.1f ps over %d registers, port registers %.1f to %.1f ps from it" \
      $scene $clock $mean [llength $latencies] [lindex $rows 0 0] [lindex $rows end 0]]
    foreach row [concat [lrange $rows 0 4] [lrange $rows end-4 end]] {
      lassign $row offset name ports
      lassign [clock_branch $name] gate leaf
      puts [format "port skew: %s %s %+.1f ps %s (%s) gate %s leaf %s" $scene $clock $offset $name [join $ports ,] $gate $leaf]
    }
    set by_interface {}
    foreach row $rows {
      foreach port [lindex $row 2] {
        set offset [lindex $row 0]
        if {![dict exists $by_interface $port] || abs($offset) > abs([dict get $by_interface $port])} {
          dict set by_interface $port $offset
        }
      }
    }
    dict for {port offset} $by_interface {
      puts [format "port skew: %s %s interface %s %+.1f ps" $scene $clock $port $offset]
    }
  }
}
