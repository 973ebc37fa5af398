`timescale 1ns/1ps

module reset_x_tb;
  import prs_pkg::*;

  localparam int SYNC_EDGES = 3;
  localparam int RESET_RING_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int READY_LIMIT = 4000;
  localparam int HANDSHAKE_LIMIT = 200;
  localparam int DONE_LIMIT = 3000;
  localparam int REPORT_LIMIT = 10;
  localparam int RUN_LIMIT_NS = 100000;

  // clocks
  logic clk = 0;
  logic ring_clk = 0;
  int core_cycle = 0;
  int ring_cycle = 0;

  initial
    forever begin
      #0.556 clk = 1;
      #0.555 clk = 0;
    end

  initial begin
    #3.7;
    forever begin
      ring_clk = 1;
      #5.0;
      ring_clk = 0;
      #5.0;
    end
  end

  always @(posedge clk)
    core_cycle++;

  always @(posedge ring_clk)
    ring_cycle++;

  // inputs
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic [1:0] req_valid = 0;
  logic [1:0][79:0] req_flit = '0;
  logic [1:0] rsp_ready = 2'b11;
  logic psn_ready = 1;
  logic rstc_req_valid = 0;
  logic [2:0] rstc_req_domain = 0;
  logic rstc_done_ready = 1;
  logic ring_in_valid = 0;
  logic [45:0] ring_in_data = 0;

  // outputs
  wire [1:0] req_ready;
  wire [1:0] rsp_valid;
  wire [1:0][71:0] rsp_flit;
  wire psn_valid;
  wire [63:0] psn_data;
  wire rstc_req_ready;
  wire rstc_done_valid;
  wire [2:0] rstc_done_domain;
  wire ring_out_valid;
  wire [45:0] ring_out_data;
  wire [8:0] scan_out;

  prs_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_flit(req_flit[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_flit(req_flit[1]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_ready(rsp_ready[0]),
    .rsp0_flit(rsp_flit[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_ready(rsp_ready[1]),
    .rsp1_flit(rsp_flit[1]),
    .psn_valid(psn_valid),
    .psn_ready(psn_ready),
    .psn_data(psn_data),
    .rstc_req_valid(rstc_req_valid),
    .rstc_req_ready(rstc_req_ready),
    .rstc_req_domain(rstc_req_domain),
    .rstc_done_valid(rstc_done_valid),
    .rstc_done_ready(rstc_done_ready),
    .rstc_done_domain(rstc_done_domain),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // output checks
  typedef enum int {
    REQ0_READY, REQ1_READY, RSP0_VALID, RSP1_VALID, PSN_VALID, RSTC_REQ_READY, RSTC_DONE_VALID,
    RING_OUT_VALID, SCAN_OUT, RSP0_FLIT, RSP1_FLIT, PSN_DATA, RSTC_DONE_DOMAIN, RING_OUT_DATA, OUTPUTS
  } output_t;

  string names[OUTPUTS] = '{
    "req0_ready", "req1_ready", "rsp0_valid", "rsp1_valid", "psn_valid", "rstc_req_ready", "rstc_done_valid",
    "ring_out_valid", "scan_out", "rsp0_flit", "rsp1_flit", "psn_data", "rstc_done_domain", "ring_out_data"
  };
  int unknown_cycles[OUTPUTS];
  int first_unknown[OUTPUTS];
  int checked_cycles[OUTPUTS];
  int reports = 0;
  bit core_checking = 0;
  bit ring_checking = 0;

  // the outputs are known from the third edge of a reset on, once it has passed the synchronizer
  initial begin
    repeat (SYNC_EDGES)
      @(posedge clk);
    core_checking = 1;
  end

  initial begin
    repeat (SYNC_EDGES)
      @(posedge ring_clk);
    ring_checking = 1;
  end

  function automatic void check_known(output_t which, logic [71:0] value, bit ring_side);
    string clock_name = ring_side ? "ring_clk" : "clk";
    int cycle = ring_side ? ring_cycle : core_cycle;
    checked_cycles[which]++;
    if (!$isunknown(value))
      return;
    if (unknown_cycles[which] == 0)
      first_unknown[which] = cycle;
    unknown_cycles[which]++;
    if (reports < REPORT_LIMIT)
      $error("%s is %0b in %s cycle %0d", names[which], value, clock_name, cycle);
    reports++;
  endfunction

  always @(negedge clk)
    if (core_checking) begin
      check_known(REQ0_READY, req_ready[0], 0);
      check_known(REQ1_READY, req_ready[1], 0);
      check_known(RSP0_VALID, rsp_valid[0], 0);
      check_known(RSP1_VALID, rsp_valid[1], 0);
      check_known(PSN_VALID, psn_valid, 0);
      check_known(RSTC_REQ_READY, rstc_req_ready, 0);
      check_known(RSTC_DONE_VALID, rstc_done_valid, 0);
      check_known(SCAN_OUT, scan_out, 0);
      if (rsp_valid[0] === 1'b1)
        check_known(RSP0_FLIT, rsp_flit[0], 0);
      if (rsp_valid[1] === 1'b1)
        check_known(RSP1_FLIT, rsp_flit[1], 0);
      if (psn_valid === 1'b1)
        check_known(PSN_DATA, psn_data, 0);
      if (rstc_done_valid === 1'b1)
        check_known(RSTC_DONE_DOMAIN, rstc_done_domain, 0);
    end

  always @(negedge ring_clk)
    if (ring_checking) begin
      check_known(RING_OUT_VALID, ring_out_valid, 1);
      if (ring_out_valid === 1'b1)
        check_known(RING_OUT_DATA, ring_out_data, 1);
    end

  // traffic seen
  int grants = 0;
  int snoops = 0;
  int poison_records = 0;
  int done_reports = 0;
  int ring_answers = 0;
  int failures = 0;
  int passes = 0;
  logic [79:0] ack_queue[$];

  function automatic logic [79:0] flit(logic [3:0] opcode, int agent, logic [9:0] tag, logic [36:0] address);
    return {opcode, 5'(agent), tag, address, 24'(agent)};
  endfunction

  // every snooped agent acknowledges, dirty for a downgrade and clean for an invalidate
  always @(posedge clk)
    for (int p = 0; p < 2; p++)
      if (rsp_valid[p] === 1'b1 && rsp_ready[p]) begin
        if (rsp_flit[p][71:69] inside {RSP_SNOOP_INVALIDATE, RSP_SNOOP_DOWNGRADE}) begin
          snoops++;
          for (int a = 0; a < AGENTS; a++)
            if (rsp_flit[p][37 + a])
              ack_queue.push_back(flit(rsp_flit[p][71:69] == RSP_SNOOP_DOWNGRADE ? OP_ACK_DIRTY : OP_ACK, a, 10'd0,
                                       rsp_flit[p][36:0]));
        end else if (rsp_flit[p][71:69] inside {RSP_GRANT_SHARED, RSP_GRANT_EXCLUSIVE, RSP_GRANT_MODIFIED})
          grants++;
      end

  always @(posedge clk) begin
    if (psn_valid === 1'b1 && psn_ready)
      poison_records++;
    if (rstc_done_valid === 1'b1 && rstc_done_ready)
      done_reports++;
  end

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1 && ring_out_data[45] === 1'b1)
      ring_answers++;

  task automatic send(int port, logic [79:0] value);
    @(negedge clk);
    req_valid[port] = 1;
    req_flit[port] = value;
    for (int n = 0; n < HANDSHAKE_LIMIT; n++) begin
      @(posedge clk);
      if (req_ready[port] === 1'b1) begin
        @(negedge clk);
        req_valid[port] = 0;
        return;
      end
    end
    $error("req%0d_ready stayed low for %0d cycles up to clk cycle %0d", port, HANDSHAKE_LIMIT, core_cycle);
    failures++;
    req_valid[port] = 0;
  endtask

  task automatic ring_send(logic write, logic [6:0] address, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = {1'b0, 5'd0, write, address, data};
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = '0;
  endtask

  task automatic drain_acks(int cycles);
    repeat (cycles) begin
      if (ack_queue.size() > 0)
        send(0, ack_queue.pop_front());
      else
        @(posedge clk);
    end
  endtask

  task automatic expect_count(string what, int count);
    if (count == 0) begin
      $error("the traffic produced no %s", what);
      failures++;
    end else
      passes++;
  endtask

  initial begin
    // both resets with the clocks running, released in their own clocks
    repeat (RESET_RING_CYCLES)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge clk);
    rst_n = 1;

    // idle, then wait for the initialization and the mask copy
    repeat (IDLE_CYCLES)
      @(posedge clk);
    for (int n = 0; n < READY_LIMIT && !(req_ready === 2'b11 && rstc_req_ready === 1'b1); n++)
      @(posedge clk);
    if (!(req_ready === 2'b11 && rstc_req_ready === 1'b1)) begin
      $error("the core was not ready %0d cycles after reset", IDLE_CYCLES + READY_LIMIT);
      failures++;
    end

    // ring reads and a commit
    ring_send(0, 7'h00, 0);
    ring_send(0, 7'h02, 0);
    ring_send(1, 7'h01, 1);

    // misses, a downgrade, an invalidate and an evict on both ports
    fork
      begin
        send(0, flit(OP_READ_UNIQUE, 0, 10'd1, 37'h0000_0100));
        send(0, flit(OP_READ_SHARED, 1, 10'd2, 37'h0000_0208));
        send(0, flit(OP_READ_UNIQUE, 5, 10'd3, 37'h0000_0311));
      end
      begin
        send(1, flit(OP_READ_SHARED, 2, 10'd4, 37'h0000_0402));
        send(1, flit(OP_READ_SHARED, 3, 10'd5, 37'h0000_0513));
      end
    join
    drain_acks(50);
    send(1, flit(OP_READ_SHARED, 9, 10'd6, 37'h0000_0100));
    drain_acks(50);
    send(0, flit(OP_READ_UNIQUE, 10, 10'd7, 37'h0000_0208));
    drain_acks(50);
    send(1, flit(OP_EVICT, 3, 10'd8, 37'h0000_0513));
    drain_acks(100);

    // domain 1 holds agent 5, whose modified line is poisoned
    @(negedge clk);
    rstc_req_valid = 1;
    rstc_req_domain = 3'd1;
    for (int n = 0; n <= HANDSHAKE_LIMIT; n++) begin
      @(posedge clk);
      if (rstc_req_ready === 1'b1)
        break;
      if (n == HANDSHAKE_LIMIT) begin
        $error("rstc_req_ready stayed low for %0d cycles up to clk cycle %0d", HANDSHAKE_LIMIT, core_cycle);
        failures++;
      end
    end
    @(negedge clk);
    rstc_req_valid = 0;
    for (int n = 0; n < DONE_LIMIT && done_reports == 0; n++)
      drain_acks(1);
    drain_acks(100);

    expect_count("grant", grants);
    expect_count("snoop", snoops);
    expect_count("poison record", poison_records);
    expect_count("done report", done_reports);
    expect_count("ring answer", ring_answers);
    core_checking = 0;
    ring_checking = 0;

    for (int which = 0; which < OUTPUTS; which++)
      if (unknown_cycles[which] > 0) begin
        $display("%s: FAIL: unknown in %0d of %0d checked cycles, first in %s cycle %0d", names[which],
                 unknown_cycles[which], checked_cycles[which], which inside {RING_OUT_VALID, RING_OUT_DATA} ? "ring_clk" : "clk",
                 first_unknown[which]);
        failures++;
      end else if (checked_cycles[which] == 0) begin
        $display("%s: FAIL: never checked", names[which]);
        failures++;
      end else begin
        $display("%s: PASS, known in %0d checked cycles", names[which], checked_cycles[which]);
        passes++;
      end
    $display("traffic: %0d grants, %0d snoops, %0d poison records, %0d done reports, %0d ring answers",
             grants, snoops, poison_records, done_reports, ring_answers);
    $display("reset x: %0d passed, %0d failed", passes, failures);
    if (failures > 0)
      $error("unknown outputs or missing traffic after reset");
    $finish;
  end

  initial begin
    #(RUN_LIMIT_NS * 1ns);
    $error("the run did not end within %0d ns", RUN_LIMIT_NS);
    $finish;
  end
endmodule
