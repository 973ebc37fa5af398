model/prs_model.sv
tb/prs_bench_pkg.sv
tb/prs_ring_pkg.sv
tb/prs_tb.sv
tb/prs_status_probe.sv
