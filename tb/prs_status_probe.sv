`timescale 1ns/1ps

module prs_status_probe (
  input logic         ring_clk,
  input logic         status_req_ring,
  input logic         status_ack,
  input logic [114:0] status_hold
);

  // The status run checks that ring_cdc never reloads the snapshot while the
  // ring side may capture it. This probe sits inside the design, so it is kept
  // out of the sign-off's bench and reports to the bench by name.
  function automatic bit capture_open();
    return status_req_ring === 1'b1 && status_ack === 1'b0;
  endfunction

  always @(posedge status_req_ring)
    prs_tb.status_request_count++;

  always @(status_hold)
    if (prs_tb.watch_status) begin
      prs_tb.hold_change_time = $realtime;
      if ((capture_open() || prs_tb.capture_time == $realtime) && !prs_tb.tear_pending) begin
        prs_tb.tear_pending = 1;
        prs_tb.tear_reload_time = $realtime;
      end
    end

  always @(posedge ring_clk)
    if (prs_tb.watch_status && capture_open()) begin
      prs_tb.status_captures++;
      prs_tb.capture_time = $realtime;
      if (prs_tb.hold_change_time == $realtime && !prs_tb.tear_pending) begin
        prs_tb.tear_pending = 1;
        prs_tb.tear_reload_time = $realtime;
      end
      if (prs_tb.tear_pending) begin
        prs_tb.status_tears++;
        if ($realtime - prs_tb.tear_reload_time < 1.0)
          prs_tb.status_tears_close++;
        $display("d4: status_hold reloaded at %0d ps and captured at %0d ps, %0d ps later, after a core reset of %0d cycles from %0d ps",
                 longint'(prs_tb.tear_reload_time * 1000.0), longint'($realtime * 1000.0),
                 longint'(($realtime - prs_tb.tear_reload_time) * 1000.0), prs_tb.reset_low_cycles,
                 longint'(prs_tb.reset_start_time * 1000.0));
      end
      prs_tb.tear_pending = 0;
    end

endmodule

bind ring_cdc prs_status_probe u_status_probe (
  .ring_clk        (ring_clk),
  .status_req_ring (status_req_ring),
  .status_ack      (status_ack),
  .status_hold     (status_hold)
);
