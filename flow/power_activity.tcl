set ::clock_tree_built [expr {$::env(POWER_STAGE) in {cts route final}}]
source [file join [file dirname [info script]] stage_setup.tcl]
if {$::env(POWER_STAGE) in {route final}} {
  read_spef $::env(ROUTED_SPEF)
} else {
  estimate_parasitics -placement
}

# power groups and the SRAMs' input activity
proc power_line {setting} {
  tee -variable text -quiet {report_power -corner func_ss}
  set line "power_activity $setting"
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp "\n$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts]} {
      error "power activity: no $group line in the power report"
    }
    append line [format " %s_mw %.1f" [string tolower $group] [expr {$watts * 1000}]]
  }
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] {
    if {[string match */clk [get_full_name $pin]]} continue
    set sum [expr {$sum + [lindex [get_property $pin activity] 0]}]
    incr count
  }
  if {$count == 0} {
    error "power activity: no SRAM input pins"
  }
  append line [format " sram_input_activity_per_cycle %.3f" [expr {$sum / $count * 1.111e-9}]]
  puts $line
}

power_line propagated
source [file join [file dirname [info script]] ir_scan_held.tcl]
power_line scan_en_held
set_power_activity -global -activity 0.1 -duty 0.5
power_line fixed_0.1
