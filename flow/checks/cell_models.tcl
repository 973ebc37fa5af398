if {[llength $argv] < 4} {
  puts stderr "usage: cell_models.tcl NETLIST OWN_MODELS_DIR OUTPUT KIT_MODEL..."
  exit 2
}
set argv [lassign $argv netlist own_dir output]

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# cells of the netlist
set used {}
set channel [open $netlist r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\(} $line -> cell] && $cell ni {module input output inout wire assign}} {
    dict set used $cell 1
  }
}
close $channel

# the project's own models take precedence over the kit's
set own {}
foreach path [glob -nocomplain -directory $own_dir *.sv *.v] {
  foreach {match name} [regexp -all -inline -line {^\s*module\s+([A-Za-z0-9_]+)} [read_file $path]] {
    dict set own $name 1
  }
}

# kit modules by name without the threshold suffix, and the kit's primitives
set modules {}
set primitives {}
foreach path $argv {
  set block ""
  set name ""
  foreach line [split [read_file $path] "\n"] {
    if {$name eq "" && [regexp {^\s*(module|primitive)\s+(\w+)} $line -> kind name]} {
      set block ""
    }
    if {$name eq ""} continue
    append block $line "\n"
    if {[regexp "^\\s*end$kind\\M" $line]} {
      if {$kind eq "primitive"} {
        dict set primitives $name $block
      } elseif {[regexp {^(\w+)_ASAP7_75t_R$} $name -> base]} {
        dict set modules $base $block
      }
      set name ""
    }
  }
}

# The kit ships typical RVT models only, so each threshold flavour that the
# netlist names is written as a copy of the RVT function under its own name.
set out [open $output w]
puts $out "`timescale 1ns/10ps"
puts $out [join [dict values $primitives] "\n\n"]
set missing {}
set written 0
foreach cell [lsort [dict keys $used]] {
  if {[dict exists $own $cell]} continue
  if {![regexp {^(\w+)_ASAP7_75t_(L|SL|R)$} $cell -> base flavour] || ![dict exists $modules $base]} {
    lappend missing $cell
    continue
  }
  regsub {_ASAP7_75t_R} [dict get $modules $base] "_ASAP7_75t_$flavour" block
  puts $out "\n`celldefine\n$block\n`endcelldefine"
  incr written
}
close $out

if {[llength $missing]} {
  puts stderr "cell models: no model for [join $missing {, }]"
  exit 1
}
puts "cell models: $written kit cells, [dict size $own] own models, [dict size $primitives] primitives"
