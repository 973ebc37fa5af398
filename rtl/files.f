rtl/prs_pkg.sv
rtl/clock_gate.sv
rtl/sync_cell.sv
rtl/dir_ram.sv
rtl/poison_ram.sv
rtl/dir_update.sv
rtl/bank_walker.sv
rtl/bank_pipe.sv
rtl/bank_queue.sv
rtl/req_ingress.sv
rtl/txn_tracker.sv
rtl/rsp_xbar.sv
rtl/poison_queue.sv
rtl/domain_reset_ctrl.sv
rtl/ring_cdc.sv
rtl/ring_node.sv
rtl/prs_slice.sv
