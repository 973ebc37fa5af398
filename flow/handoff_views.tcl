foreach lib [concat $::env(LIB_FILES) $::env(TYPICAL_LIB_FILES) $::env(FAST_LIB_FILES)] {
  if {![info exists read($lib)]} {
    read_liberty $lib
    set read($lib) 1
  }
}
read_db $::env(FINAL_DB)

set design $::env(DESIGN_NAME)
set views $::env(HANDOFF_DIR)
set work $::env(WORK_DIR)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
file mkdir $views $work

proc microns {value} {
  set text [format %.3f [expr {double($value) / $::dbu}]]
  return [regsub {\.?0+$} $text ""]
}

# parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$design.spef

# abstract
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

# The abstract writer blocks every layer in use over the whole die, M7 and the
# reserved band included, so the band is cut out of the M7 obstruction here.
# The cut reaches half the M7 spacing past each edge of the band, so that the
# top can use the outermost band tracks.
set band {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend band [list [$box xMin] [$box xMax]]
  }
}
if {[llength $band] != 1} {
  error "handoff: [llength $band] M7 obstructions in the layout, expected the band alone"
}
set m7 [$tech findLayer M7]
lassign [lindex $band 0] band_left band_right
set cut_left [expr {$band_left - [$m7 getSpacing] / 2}]
set cut_right [expr {$band_right + [$m7 getSpacing] / 2}]

set source [open $work/abstract.lef]
set lines [split [read $source] \n]
close $source
set abstract {}
set section ""
set layer ""
set m7_rects 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    set section ""
  } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$section eq "obs" && $layer eq "M7" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
    incr m7_rects
    lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set pieces {}
    if {$x1 <= $cut_left || $x0 >= $cut_right} {
      lappend pieces [list $x0 $x1]
    } else {
      if {$x0 < $cut_left} {
        lappend pieces [list $x0 $cut_left]
      }
      if {$x1 > $cut_right} {
        lappend pieces [list $cut_right $x1]
      }
    }
    foreach piece $pieces {
      lassign $piece left right
      lappend abstract "${indent}RECT  [microns $left] [microns $y0] [microns $right] [microns $y1] ;"
    }
    continue
  }
  lappend abstract $line
}
if {$m7_rects == 0} {
  error "handoff: the abstract has no M7 obstruction to cut the band from"
}
set target [open $views/$design.lef w]
puts -nonewline $target [join $abstract \n]
close $target
puts [format "handoff: abstract with the M7 band %s to %s um open, obstruction cut from %s to %s um" \
  [microns $band_left] [microns $band_right] [microns $cut_left] [microns $cut_right]]

# fabric pin order
# The fabric pins are all the pins on the south edge, so the order is read
# back from the layout, west to east.
set south [[$block getDieArea] yMin]
set fabric {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] == $south} {
        lappend fabric [list [expr {[$box xMin] + [$box xMax]}] [$bterm getName] [[$box getTechLayer] getName] \
          [expr {[$box yMin] + [$box yMax]}]]
      }
    }
  }
}
set rows [list "order,port,edge,layer,x_um,y_um"]
set order 0
foreach entry [lsort -integer -index 0 $fabric] {
  lassign $entry x2 name layer y2
  lappend rows [format "%d,%s,south,%s,%.3f,%.3f" $order $name $layer \
    [expr {double($x2) / 2 / $dbu}] [expr {double($y2) / 2 / $dbu}]]
  incr order
}
set csv [open $views/fabric_pins.csv w]
puts $csv [join $rows \n]
close $csv
set floorplan_rows {}
if {[file readable $::env(FLOORPLAN_PINS)]} {
  set floorplan [open $::env(FLOORPLAN_PINS)]
  set floorplan_rows [split [string trimright [read $floorplan] \n] \n]
  close $floorplan
}
puts "handoff: $order fabric pins on the south edge,\
  [expr {$floorplan_rows eq $rows ? "the same as" : "different from"}] the floorplan's list"

# integrator constraints
set source [open $::env(SDC_FILE)]
set constraints [read $source]
close $source
set drivers [regsub -all -line {^[ \t]*set_driving_cell\M.*$} $constraints \
  "# The top drives the inputs with its own cells. A driving cell here would be counted into every arc of the timing models." \
  constraints]
set staged [regsub {if \{\[info exists ::clock_tree_built\][^\n]*\{\n[ \t]*(set_propagated_clock[^\n]*)\n\}} \
  $constraints {\1} constraints]
if {$staged != 1} {
  error "handoff: the clock tree condition of $::env(SDC_FILE) is not where it was expected"
}
set model [open $work/block.sdc w]
puts -nonewline $model $constraints
close $model
set sourced [regsub -all -line {^[ \t]*source[ \t]+\S+[ \t]*\n} $constraints "" constraints]
regsub -all {\n{3,}} $constraints "\n\n" constraints

# reference registers
# The constraints are read at SS, TT and FF together, so that each clock's
# reference register is the one nearest its mean arrival at all three.
set ::clock_tree_built 1
read_sdc -mode func $work/block.sdc
define_scene ss -mode func -liberty $::env(LIB_FILES)
define_scene tt -mode func -liberty $::env(TYPICAL_LIB_FILES)
define_scene ff -mode func -liberty $::env(FAST_LIB_FILES)
read_spef $views/$design.spef

set references {}
foreach {call name} [regexp -all -inline {\[at_mean_arrival (\S+?)\]} $constraints] {
  if {[dict exists $references $name]} continue
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "handoff: no reference register for $name, so its tree is not built"
  }
  set pin [get_full_name [lindex $words $at+1]]
  dict set references $name $pin
  set comment "# Budgets on $name count from $pin, the register nearest the mean clock arrival at SS, TT and FF."
  set words "\[list -clock $name -reference_pin \[get_pins {$pin}\]\]"
  set escape {\\ \\\\ & \\&}
  set pattern "^(.*)[string map {[ \\[ ] \\]} $call](.*)\$"
  set constraints [regsub -all -line $pattern $constraints \
    "[string map $escape $comment]\n\\1[string map $escape $words]\\2"]
}
if {![llength $references]} {
  error "handoff: $::env(SDC_FILE) sets no port budget from a mean clock arrival"
}
set target [open $views/$design.sdc w]
puts -nonewline $target $constraints
close $target
puts "handoff: constraints without $drivers driving-cell lines and $sourced sourced files,\
  references [join [lmap {clock pin} $references { string cat $clock " " $pin }] {, }]"
