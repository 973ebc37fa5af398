# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en is high for the whole of shift, which opens every clock gate and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

source /opt/signoff/sdc.tcl

proc port_budget {reference delay inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $delay $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $delay $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# core clock ports, 40% of the period
set core [at_mean_arrival clk]
set core_budget [expr {0.4 * 10000}]
port_budget $core $core_budget [get_ports {req0_valid req0_flit[*] req1_valid req1_flit[*]}] [get_ports {req0_ready req1_ready}]
port_budget $core $core_budget [get_ports {rsp0_ready rsp1_ready}] [get_ports {rsp0_valid rsp0_flit[*] rsp1_valid rsp1_flit[*]}]
port_budget $core $core_budget [get_ports psn_ready] [get_ports {psn_valid psn_data[*]}]
port_budget $core $core_budget [get_ports {rstc_req_valid rstc_req_domain[*] rstc_done_ready}] \
    [get_ports {rstc_req_ready rstc_done_valid rstc_done_domain[*]}]
port_budget $core $core_budget [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# ring clock ports, 40% of the period
set ring [at_mean_arrival ring_clk]
set ring_budget [expr {0.4 * 10000}]
port_budget $ring $ring_budget [get_ports {ring_in_valid ring_in_data[*]}] [get_ports {ring_out_valid ring_out_data[*]}]
port_budget $ring $ring_budget [get_ports {scan_in[8]}] [get_ports {scan_out[8]}]

# clock crossings
# clk and ring_clk stay asynchronous in shift, and no chain crosses between them. Each functional crossing is a four-phase
# handshake with two-flop synchronizers on the request and the acknowledge, so only its wire and gate delay is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same handshakes in the other direction, bounded alike.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between the asynchronous clocks has no meaning, since the synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold in the other direction is dropped for the same reason.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# rst_n is asynchronous at the pin and reaches only its two-flop synchronizer, so the wire to it is bounded instead of timed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes rst_n at any time, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous at the pin and reaches only its two-flop synchronizer, so the wire to it is bounded instead of timed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchronizer takes ring_rst_n at any time, so it has no hold check.
set_false_path -hold -from [get_ports ring_rst_n]
