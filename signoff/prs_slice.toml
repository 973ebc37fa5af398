include = "signoff/prs_slice.limits.toml"
design = "design.json"

[files]
synth = "build/synth/prs_slice.v"
def = "build/final/prs_slice.def"
gds = "build/final/prs_slice.gds"

[platform]
lef = ["build/tech/asap7_tech_m7.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, so the synthesized netlist has none"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_sync_core.first"]
modes = ["func"]
reason = "the core reset pin is asynchronous and reaches only its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_sync_ring.first"]
modes = ["func"]
reason = "the ring reset pin is asynchronous and reaches only its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.core_refresh_req", "u_ring_cdc.inject_ack", "u_ring_cdc.inject_req", "u_ring_cdc.mask_ack", "u_ring_cdc.mask_req", "u_ring_cdc.status_ack", "u_ring_cdc.status_req"]
reason = "requests and acknowledges of the four-phase handshakes between clk and ring_clk, each through a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_ring.mask_committed"]
to = ["u_ring_cdc.core_masks"]
reason = "committed masks are held while the mask request is high and taken under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_inject_bank"]
to = ["u_ring_cdc.core_inject_bank"]
reason = "the inject bank is held while the inject request is high and taken under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.status_hold"]
to = ["u_ring_cdc.ring_status"]
reason = "the status snapshot is held while the status request is high and taken under the synchronized request"

# the one-bank run of every bank, beside the twelve runs of design.json
[[extra_bench]]
top = "prs_tb"
files = ["model/prs_model.sv", "tb/prs_bench_pkg.sv", "tb/prs_ring_pkg.sv", "tb/prs_tb.sv"]
plusargs = ["+test=r7_port_share"]

# the runs of the poison and port-ready defects mended after release 1.2
[[extra_bench]]
top = "prs_tb"
files = ["model/prs_model.sv", "tb/prs_bench_pkg.sv", "tb/prs_ring_pkg.sv", "tb/prs_tb.sv"]
plusargs = ["+test=d1_evict_scrub", "+test=d1_evict_retried", "+test=d1_evict_queued", "+test=d1_evict_snooped",
            "+test=d2_held_line", "+test=d3_retry_pair"]

# the runs of the acknowledge and port-ready defects mended on the layout of the mended RTL
[[extra_bench]]
top = "prs_tb"
files = ["model/prs_model.sv", "tb/prs_bench_pkg.sv", "tb/prs_ring_pkg.sv", "tb/prs_tb.sv"]
plusargs = ["+test=d5_ack_dirty_reset", "+test=d6_ready_workload"]

# the runs of the acknowledge-window and grant-rotation defects
[[extra_bench]]
top = "prs_tb"
files = ["model/prs_model.sv", "tb/prs_bench_pkg.sv", "tb/prs_ring_pkg.sv", "tb/prs_tb.sv"]
plusargs = ["+test=d7_ack_port_held", "+test=d8_grant_rotation"]
