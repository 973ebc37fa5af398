set top prs_slice
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries, slow corner, macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(LIBS_SS) {*}$::env(MACRO_LIBS)
read_lef -tech $::env(TECH_LEF)
read_lef {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)
flow_source $::env(SET_RC)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers stay one to one with the rtl, in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# modules are kept only to name their cells by unit, with logic optimised across them
set_keep_hierarchy -all -across

# sources
set sources {}
set includes {}
set list_file $::env(SYNTH_FILES)
set channel [open $list_file r]
foreach line [split [read $channel] \n] {
    set line [string trim [regsub {(//|#).*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*?)\+?$} $line -> folder] || [regexp {^-I\s*(\S+)$} $line -> folder]} {
        lappend includes -include $folder
        continue
    }
    if {![file exists $line]} {
        set line [file join [file dirname $list_file] $line]
    }
    if {![file exists $line]} { error "$list_file names a missing source: $line" }
    lappend sources $line
}
close $channel
if {![llength $sources]} { error "$list_file lists no source" }
set channel [open $out_dir/sources.f w]
puts $channel [join [concat [lmap {flag folder} $includes { string cat -I [file normalize $folder] }] \
    [lmap source $sources { file normalize $source }]] \n]
close $channel
read_rtl -top $top {*}$includes $sources
link_design

# The clock gates are instantiated in the rtl and stay as written, also those that are always enabled.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 1 -digits 1 > $out_dir/worst_path.rpt
report_estimate > $out_dir/estimate.rpt
report_check_types -violators > $out_dir/electrical.rpt
report_self_check > $out_dir/self_check.rpt

# cells by top-level unit
proc count {unit figure {amount 1}} {
    global units
    if {![dict exists $units $unit]} {
        dict set units $unit {instances 0 flops 0 gates 0 slvt 0 area 0.0 macros 0}
    }
    dict set units $unit $figure [expr {[dict get $units $unit $figure] + $amount}]
}

set units {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set unit [expr {[regexp {^([^./]+)[./]} [get_full_name $cell] -> head] ? $head : "(top)"}]
    foreach name [list $unit total] {
        if {[get_property $cell is_macro]} {
            count $name macros
            continue
        }
        count $name instances
        count $name area [get_property $cell area]
        if {[regexp {^(DFF|SDF)} $master]} { count $name flops }
        if {[string match ICG* $master]} { count $name gates }
        if {[string match *_ASAP7_75t_SL $master]} { count $name slvt }
    }
}

set report [open $out_dir/units.rpt w]
set row "%-16s %10s %8s %8s %8s %12s %7s"
puts $report [format $row unit instances flops gates slvt area_um2 macros]
foreach unit [concat [lsort -dictionary [lsearch -all -inline -not [dict keys $units] total]] total] {
    set figures [dict get $units $unit]
    puts $report [format $row $unit {*}[lmap key {instances flops gates slvt} { dict get $figures $key }] \
        [format %.1f [dict get $figures area]] [dict get $figures macros]]
}
set instances [dict get $units total instances]
set share [expr {100.0 * [dict get $units total slvt] / max($instances, 1)}]
puts $report [format "slvt share %.1f%% of %d instances" $share $instances]
close $report

if {$share > 35.0} {
    error [format "slvt share %.1f%% is over the limit of 35%%" $share]
}
