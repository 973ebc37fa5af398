source [file join [file dirname [info script]] stage_setup.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# trees for clk and ring_clk
# Each SRAM clock pin hangs on its own clock gate, whose clock pin the tree
# builder takes as a sink of the register tree, so the macros are clocked
# within a few picoseconds of the mean register arrival. The report below
# keeps that offset in view.
estimate_parasitics -placement
clock_tree_synthesis -max_skew 25 -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
report_cts -out_file $::env(RESULTS_DIR)/cts.rpt

# port budgets against the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode func

# repair at both corners
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_connect

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_scan_chains $::env(RESULTS_DIR)/scan_chains.txt 9

# insertion delay and skew
estimate_parasitics -placement
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
report_clock_skew -digits 1 > $reports/clock_skew.rpt
report_clock_latency -digits 1 > $reports/clock_latency.rpt

# registers on port paths against their clock's mean arrival
proc port_registers {} {
  set pins {}
  foreach port [get_ports -quiet * -filter "direction == input"] {
    if {[get_full_name $port] in {clk ring_clk}} continue
    foreach pin [get_fanout -from $port -endpoints_only] {
      lappend pins [regsub {/[^/]+$} [get_full_name $pin] /CLK]
    }
  }
  foreach port [get_ports -quiet * -filter "direction == output"] {
    foreach pin [get_fanin -to $port -startpoints_only] {
      lappend pins [get_full_name $pin]
    }
  }
  set names {}
  foreach name $pins {
    if {[string match */CLK $name]} {
      dict set names $name 1
    }
  }
  return $names
}
set figures {}
set ports [port_registers]
foreach clock {clk ring_clk} {
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    if {![string match func_* $scene]} continue
    set latencies [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set port_skew 0.0
    dict for {pin latency} $pins {
      if {[dict exists $ports [get_full_name $pin]]} {
        set port_skew [expr {max($port_skew, abs($latency - $mean))}]
      }
    }
    lappend figures ${clock}_insertion_${scene}_ps [format "%.1f mean, %.1f to %.1f" $mean \
      [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
    lappend figures ${clock}_skew_${scene}_ps [format %.1f [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
    lappend figures ${clock}_port_skew_${scene}_ps [format %.1f $port_skew]
    if {$clock eq "clk"} {
      set offset 0.0
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins [$inst getName]/clk] }
        if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
          error "clock tree: no arrival at [$inst getName]/clk"
        }
        set offset [expr {max($offset, abs(($early + $late) / 2 - $mean))}]
      }
      lappend figures sram_clock_offset_${scene}_ps [format %.1f $offset]
    }
  }
}
stage_report cts $figures
