module ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         ring_in_valid,
  input  logic [45:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [45:0]  ring_out_data,
  output logic [255:0] ring_masks,
  output logic         ring_mask_send,
  input  logic         ring_mask_busy,
  input  logic         ring_refresh_req,
  output logic         ring_inject_send,
  output logic [2:0]   ring_inject_bank,
  input  logic         ring_inject_busy,
  input  logic [114:0] ring_status,
  input  logic         scan_en
);

  localparam logic [31:0] ID = 32'h5052_5301;
  localparam logic [6:0]  ADDRESS_CONTROL = 7'h01;

  localparam logic [7:0][31:0] MASK_DEFAULTS = {
    32'hF000_0000, 32'h0F00_0000, 32'h00F0_0000, 32'h000F_0000,
    32'h0000_F000, 32'h0000_0F00, 32'h0000_00F0, 32'h0000_000F
  };

  logic             request;
  logic             answer;
  logic [4:0]       hop;
  logic             write;
  logic [6:0]       address;
  logic [31:0]      data;
  logic [31:0]      read_data;
  logic [45:0]      out_data;
  logic             register_write;
  logic             control_write;
  logic             control_clk;
  logic [2:0]       control_bank;
  logic [31:0]      control_word;
  logic [31:0]      status_word;
  logic             commit_pending;
  logic             commit_busy;
  logic             inject_busy;
  logic             mask_start;
  logic             inject_pending;
  logic             inject_accept;
  logic             inject_start;
  logic [1:0]       settle;
  logic             committed_clk;
  logic [7:0][31:0] mask_shadow;
  logic [7:0][31:0] mask_committed;

  // packet fields
  assign hop = ring_in_data[44:40];
  assign write = ring_in_data[39];
  assign address = ring_in_data[38:32];
  assign data = ring_in_data[31:0];

  assign request = ring_in_valid & ~ring_in_data[45];
  assign answer = request & (hop == 5'd0) & ~ring_rst;
  assign register_write = answer & write;

  // forwarding
  // a node in reset still decrements a request addressed to it, so the next
  // node does not answer it in its place
  always_comb begin
    out_data = ring_in_data;
    if (answer) begin
      out_data[45] = 1'b1;
      if (!write)
        out_data[31:0] = read_data;
    end else if (request) begin
      out_data[44:40] = hop - 5'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid;
    ring_out_data <= out_data;
  end

  // register read
  assign commit_busy = commit_pending | ring_mask_send | ring_mask_busy;
  assign inject_busy = inject_pending | ring_inject_send | ring_inject_busy;
  assign control_word = {25'd0, control_bank, 2'd0, inject_busy, commit_busy};
  assign status_word = {25'd0, commit_busy, ring_status[114:109]};

  always_comb begin
    read_data = 32'd0;
    case (address[6:3])
      4'h0: begin
        case (address[2:0])
          3'h0: read_data = ID;
          3'h1: read_data = control_word;
          3'h2: read_data = status_word;
          3'h3: read_data = ring_status[31:0];
          3'h4: read_data = {3'd0, ring_status[60:32]};
          3'h5: read_data = ring_status[92:61];
          3'h6: read_data = {16'd0, ring_status[108:93]};
          default: read_data = 32'd0;
        endcase
      end
      4'h2: read_data = mask_shadow[address[2:0]];
      4'h3: read_data = mask_committed[address[2:0]];
      default: read_data = 32'd0;
    endcase
  end

  // mask shadow
  for (genvar d = 0; d < 8; d++) begin : shadow_register
    logic        shadow_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk       (ring_clk),
      .enable    ((register_write & (address == 7'h10 + 7'(d))) | ring_rst),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (ring_rst)
        value <= MASK_DEFAULTS[d];
      else
        value <= data;
    end

    assign mask_shadow[d] = value;
  end

  // crossing settle after a ring reset
  // a request dropped by the reset can still draw an acknowledge from the
  // core, so no handshake starts until that acknowledge has had two cycles
  // to show as busy
  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      settle <= 2'b11;
    else
      settle <= {settle[0], 1'b0};
  end

  // commit and refresh
  // a commit written while the crossing is busy waits as pending, because a
  // refresh from the core can occupy the crossing at any time
  assign control_write = register_write & (address == ADDRESS_CONTROL);
  assign mask_start = (commit_pending | ring_refresh_req) & ~ring_mask_busy & ~ring_mask_send & ~settle[1];

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      commit_pending <= 1'b0;
      ring_mask_send <= 1'b0;
    end else begin
      commit_pending <= (control_write & data[0]) | (commit_pending & ~mask_start);
      ring_mask_send <= mask_start;
    end
  end

  clock_gate u_gate_committed (
    .clk       (ring_clk),
    .enable    ((mask_start & commit_pending) | ring_rst),
    .scan_en   (scan_en),
    .gated_clk (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (ring_rst)
      mask_committed <= MASK_DEFAULTS;
    else
      mask_committed <= mask_shadow;
  end

  assign ring_masks = mask_committed;

  // control
  clock_gate u_gate_control (
    .clk       (ring_clk),
    .enable    (control_write | ring_rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (ring_rst)
      control_bank <= 3'd0;
    else
      control_bank <= data[6:4];
  end

  // parity inject
  assign inject_accept = control_write & data[1] & ~inject_busy;
  assign inject_start = inject_pending & ~ring_inject_busy & ~settle[1];

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      inject_pending <= 1'b0;
      ring_inject_send <= 1'b0;
    end else begin
      inject_pending <= inject_accept | (inject_pending & ~inject_start);
      ring_inject_send <= inject_start;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (inject_accept)
      ring_inject_bank <= data[6:4];
  end

endmodule
