foreach lib [concat $::env(LIB_FILES) $::env(TYPICAL_LIB_FILES) $::env(FAST_LIB_FILES)] {
  if {![info exists read($lib)]} {
    read_liberty $lib
    set read($lib) 1
  }
}
read_db $::env(FINAL_DB)

set design $::env(DESIGN_NAME)
set mode $::env(MODE)
set views $::env(HANDOFF_DIR)
set work $::env(WORK_DIR)
file mkdir $views $work

# constraints as a plain timer reads them on the routed block
set source [open $::env(SDC_FILE)]
set constraints [read $source]
close $source
set drivers [regsub -all -line {^[ \t]*set_driving_cell\M.*$} $constraints \
  "# The top drives the inputs with its own cells. A driving cell here would be counted into every arc of the timing models." \
  constraints]
if {$drivers == 0} {
  puts "handoff: $::env(SDC_FILE) sets no driving cell"
}
if {[regexp -line {^[ \t]*set_driving_cell\M} $constraints]} {
  error "handoff: a set_driving_cell line of $::env(SDC_FILE) is left"
}
set staged [regsub {if \{\[info exists ::clock_tree_built\][^\n]*\{\n[ \t]*(set_propagated_clock[^\n]*)\n\}} \
  $constraints {\1} constraints]
if {$staged != 1} {
  error "handoff: the clock tree condition of $::env(SDC_FILE) is not where it was expected"
}
set model [open $work/block_$mode.sdc w]
puts -nonewline $model $constraints
close $model
set sourced [regsub -all -line {^[ \t]*source[ \t]+\S+[ \t]*\n} $constraints "" constraints]
regsub -all {\n{3,}} $constraints "\n\n" constraints

# reference registers
# The constraints are read at SS, TT and FF together, so that each clock's
# reference register is the one nearest its mean arrival at all three.
set ::clock_tree_built 1
read_sdc -mode $mode $work/block_$mode.sdc
define_scene ss -mode $mode -liberty $::env(LIB_FILES)
define_scene tt -mode $mode -liberty $::env(TYPICAL_LIB_FILES)
define_scene ff -mode $mode -liberty $::env(FAST_LIB_FILES)
read_spef $::env(HANDOFF_SPEF)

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
set target [open $views/${design}_$mode.sdc w]
puts -nonewline $target $constraints
close $target
puts "handoff: ${design}_$mode.sdc from $::env(SDC_FILE) without $drivers driving-cell lines and $sourced sourced files,\
  references [join [lmap {clock pin} $references { string cat $clock " " $pin }] {, }]"
