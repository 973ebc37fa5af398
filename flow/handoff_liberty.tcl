proc liberty_read {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\n} $text " " text
  set tokens [regexp -all -inline {"[^"]*"|[^\s{}();:,"]+|[{}();:,]} $text]
  set position 0
  lassign [liberty_statements $tokens position] attributes groups
  if {$position != [llength $tokens] || [llength $groups] != 1} {
    error "liberty: $path does not read as one library"
  }
  return [lindex $groups 0]
}

# A group is {type arguments attributes groups}.
proc liberty_statements {tokens position_name} {
  upvar $position_name position
  set attributes {}
  set groups {}
  set count [llength $tokens]
  while {$position < $count} {
    set name [lindex $tokens $position]
    if {$name eq "\}"} {
      break
    }
    set next [lindex $tokens $position+1]
    if {$next eq ":"} {
      if {[lindex $tokens $position+3] ne ";"} {
        error "liberty: attribute $name has no ';'"
      }
      dict set attributes $name [string trim [lindex $tokens $position+2] \"]
      incr position 4
      continue
    }
    if {$next ne "("} {
      error "liberty: '$name $next' is neither an attribute nor a group"
    }
    set arguments {}
    incr position 2
    while {[set token [lindex $tokens $position]] ne ")"} {
      if {$position >= $count} {
        error "liberty: $name has no ')'"
      }
      if {$token ne ","} {
        lappend arguments [string trim $token \"]
      }
      incr position
    }
    incr position
    if {[lindex $tokens $position] eq "\{"} {
      incr position
      lassign [liberty_statements $tokens position] inner_attributes inner_groups
      if {[lindex $tokens $position] ne "\}"} {
        error "liberty: group $name is not closed"
      }
      incr position
      lappend groups [list $name $arguments $inner_attributes $inner_groups]
    } else {
      if {[lindex $tokens $position] eq ";"} {
        incr position
      }
      dict lappend attributes $name $arguments
    }
  }
  return [list $attributes $groups]
}

proc liberty_has {group name} {
  dict exists [lindex $group 2] $name
}

proc liberty_attribute {group name} {
  dict get [lindex $group 2] $name
}

proc liberty_groups {group type} {
  lmap inner [lindex $group 3] {
    if {[lindex $inner 0] ne $type} continue
    set inner
  }
}

# pins of a cell, bus members included
proc liberty_pins {cell} {
  set pins {}
  foreach pin [liberty_groups $cell pin] {
    dict set pins [lindex $pin 1 0] $pin
  }
  foreach bus [liberty_groups $cell bus] {
    foreach pin [liberty_groups $bus pin] {
      dict set pins [lindex $pin 1 0] $pin
    }
  }
  return $pins
}

proc liberty_numbers {text} {
  lmap value [split $text ,] { expr {double([string trim $value])} }
}

# index of a table by variable name, from the table or its template
proc liberty_indexes {library table} {
  set name [lindex $table 1 0]
  set indexes {}
  if {$name eq "scalar"} {
    return $indexes
  }
  set template ""
  foreach candidate [liberty_groups $library lu_table_template] {
    if {[lindex $candidate 1 0] eq $name} {
      set template $candidate
    }
  }
  if {$template eq ""} {
    error "liberty: no template $name"
  }
  foreach number {1 2 3} {
    if {![liberty_has $template variable_$number]} continue
    set source [expr {[liberty_has $table index_$number] ? $table : $template}]
    lappend indexes [liberty_attribute $template variable_$number] \
      [liberty_numbers [lindex [liberty_attribute $source index_$number] 0 0]]
  }
  return $indexes
}

# Tables are read between their index points and extended along the first
# and last segments, as a timer reads them.
proc liberty_lookup {library table at} {
  set rows [lmap row [lindex [liberty_attribute $table values] 0] { liberty_numbers $row }]
  set indexes [liberty_indexes $library $table]
  if {![llength $indexes]} {
    return [lindex $rows 0 0]
  }
  set steps {}
  foreach {variable index} $indexes {
    if {![dict exists $at $variable]} {
      error "liberty: no value given for $variable"
    }
    set x [dict get $at $variable]
    if {[llength $index] == 1} {
      lappend steps [list 0 0.0]
      continue
    }
    set i 0
    while {$i < [llength $index] - 2 && $x > [lindex $index $i+1]} {
      incr i
    }
    set low [lindex $index $i]
    set high [lindex $index $i+1]
    lappend steps [list $i [expr {($x - $low) / ($high - $low)}]]
  }
  if {[llength $steps] == 1} {
    set line [expr {[llength $rows] == 1 ? [lindex $rows 0] : [lmap row $rows { lindex $row 0 }]}]
    lassign [lindex $steps 0] i fraction
    if {[llength $line] == 1} {
      return [lindex $line 0]
    }
    return [expr {[lindex $line $i] + $fraction * ([lindex $line $i+1] - [lindex $line $i])}]
  }
  if {[llength $steps] != 2} {
    error "liberty: tables of [llength $steps] dimensions are not read"
  }
  lassign [lindex $steps 0] i row_fraction
  lassign [lindex $steps 1] j column_fraction
  set next_i [expr {[llength $rows] > 1 ? $i + 1 : $i}]
  set next_j [expr {[llength [lindex $rows 0]] > 1 ? $j + 1 : $j}]
  set low [expr {[lindex $rows $i $j] + $column_fraction * ([lindex $rows $i $next_j] - [lindex $rows $i $j])}]
  set high [expr {[lindex $rows $next_i $j] + $column_fraction * ([lindex $rows $next_i $next_j] - [lindex $rows $next_i $j])}]
  expr {$low + $row_fraction * ($high - $low)}
}
