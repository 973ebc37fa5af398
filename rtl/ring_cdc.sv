module ring_cdc (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic [255:0] ring_masks,
  input  logic         ring_mask_send,
  output logic         ring_mask_busy,
  output logic         ring_refresh_req,
  input  logic         ring_inject_send,
  input  logic [2:0]   ring_inject_bank,
  output logic         ring_inject_busy,
  output logic [114:0] ring_status,
  input  logic         clk,
  input  logic         core_rst,
  output logic [255:0] core_masks,
  output logic         core_masks_update,
  input  logic         core_refresh_req,
  output logic         core_inject_req,
  output logic [2:0]   core_inject_bank,
  input  logic         core_inject_done,
  input  logic [114:0] core_status,
  input  logic         scan_en
);

  logic         mask_req;
  logic         mask_ack;
  logic         mask_req_core;
  logic         mask_ack_ring;
  logic         mask_capture;
  logic         masks_clk;
  logic         inject_req;
  logic         inject_ack;
  logic         inject_req_core;
  logic         inject_ack_ring;
  logic         inject_take;
  logic         status_req;
  logic         status_ack;
  logic         status_req_ring;
  logic         status_ack_core;
  logic         status_load;
  logic         status_capture;
  logic         hold_clk;
  logic         status_clk;
  logic [114:0] status_hold;

  // synchronizers
  sync_cell u_sync_mask_req (
    .clk         (clk),
    .rst_async_n (1'b1),
    .d           (mask_req),
    .q           (mask_req_core)
  );

  sync_cell u_sync_mask_ack (
    .clk         (ring_clk),
    .rst_async_n (1'b1),
    .d           (mask_ack),
    .q           (mask_ack_ring)
  );

  sync_cell u_sync_refresh (
    .clk         (ring_clk),
    .rst_async_n (1'b1),
    .d           (core_refresh_req),
    .q           (ring_refresh_req)
  );

  sync_cell u_sync_inject_req (
    .clk         (clk),
    .rst_async_n (1'b1),
    .d           (inject_req),
    .q           (inject_req_core)
  );

  sync_cell u_sync_inject_ack (
    .clk         (ring_clk),
    .rst_async_n (1'b1),
    .d           (inject_ack),
    .q           (inject_ack_ring)
  );

  sync_cell u_sync_status_req (
    .clk         (ring_clk),
    .rst_async_n (1'b1),
    .d           (status_req),
    .q           (status_req_ring)
  );

  sync_cell u_sync_status_ack (
    .clk         (clk),
    .rst_async_n (1'b1),
    .d           (status_ack),
    .q           (status_ack_core)
  );

  // mask transfer, ring side
  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      mask_req <= 1'b0;
    else if (ring_mask_send)
      mask_req <= 1'b1;
    else if (mask_ack_ring)
      mask_req <= 1'b0;
  end

  assign ring_mask_busy = mask_req | mask_ack_ring;

  // mask transfer, core side
  // a ring reset reloads ring_masks as the request falls. A ring reset alone
  // cannot race the capture, because the core takes the masks within three
  // core cycles of the request rising, well inside one ring cycle. A core
  // reset that ends within about 1 ns of that ring edge, during a transfer,
  // can, and the core then keeps torn masks until software commits again.
  assign mask_capture = mask_req_core & ~mask_ack;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mask_ack <= 1'b0;
      core_masks_update <= 1'b0;
    end else begin
      mask_ack <= mask_req_core;
      core_masks_update <= mask_capture;
    end
  end

  clock_gate u_gate_masks (
    .clk       (clk),
    .enable    (mask_capture | core_rst),
    .scan_en   (scan_en),
    .gated_clk (masks_clk)
  );

  always_ff @(posedge masks_clk) begin
    if (core_rst)
      core_masks <= '0;
    else
      core_masks <= ring_masks;
  end

  // parity inject, ring side
  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      inject_req <= 1'b0;
    else if (ring_inject_send)
      inject_req <= 1'b1;
    else if (inject_ack_ring)
      inject_req <= 1'b0;
  end

  assign ring_inject_busy = inject_req | inject_ack_ring;

  // parity inject, core side
  // a request that falls before the write is done cancels the inject, so a
  // ring reset never leaves an inject behind for a later write
  assign inject_take = inject_req_core & ~inject_ack & ~core_inject_req;

  always_ff @(posedge clk) begin
    if (core_rst | ~inject_req_core) begin
      core_inject_req <= 1'b0;
      inject_ack <= 1'b0;
    end else if (inject_take) begin
      core_inject_req <= 1'b1;
    end else if (core_inject_req & core_inject_done) begin
      core_inject_req <= 1'b0;
      inject_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_take)
      core_inject_bank <= ring_inject_bank;
  end

  // status snapshot, core side
  // the held snapshot has no reset. For two ring cycles and 1.0 ns of wire
  // after a core reset drops the request, the ring side can still capture
  // under it, and its acknowledge then takes three cycles to reach the core.
  // The snapshot is therefore not reloaded for 32 cycles (35.6 ns) after the
  // reset.
  logic [4:0] status_settle;

  always_ff @(posedge clk) begin
    if (core_rst)
      status_settle <= '1;
    else if (status_settle != '0)
      status_settle <= status_settle - 5'd1;
  end

  assign status_load = ~status_req & ~status_ack_core & ~core_rst & (status_settle == '0);

  always_ff @(posedge clk) begin
    if (core_rst)
      status_req <= 1'b0;
    else if (status_load)
      status_req <= 1'b1;
    else if (status_ack_core)
      status_req <= 1'b0;
  end

  clock_gate u_gate_status_hold (
    .clk       (clk),
    .enable    (status_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    status_hold <= core_status;
  end

  // status snapshot, ring side
  assign status_capture = status_req_ring & ~status_ack;

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      status_ack <= 1'b0;
    else
      status_ack <= status_req_ring;
  end

  clock_gate u_gate_status (
    .clk       (ring_clk),
    .enable    (status_capture | ring_rst),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (ring_rst)
      ring_status <= '0;
    else
      ring_status <= status_hold;
  end

endmodule
