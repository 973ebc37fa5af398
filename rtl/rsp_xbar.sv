module rsp_xbar
  import prs_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst,
  input  logic                scan_en,
  input  logic [7:0]          bank_valid,
  input  logic [7:0][71:0]    bank_flit,
  input  logic [7:0][ENTRY_WIDTH-1:0] bank_entry,
  output logic [7:0]          bank_taken,
  input  logic                grant_valid,
  input  logic [71:0]         grant_flit,
  input  logic [ENTRY_WIDTH-1:0] grant_entry,
  output logic                grant_taken,
  input  logic                snoop_valid,
  input  logic [71:0]         snoop_flit,
  output logic                snoop_taken,
  input  logic [1:0]          retry_valid,
  input  logic [1:0][71:0]    retry_flit,
  output logic [1:0]          retry_taken,
  output logic                rsp0_valid,
  input  logic                rsp0_ready,
  output logic [71:0]         rsp0_flit,
  output logic                rsp1_valid,
  input  logic                rsp1_ready,
  output logic [71:0]         rsp1_flit,
  output logic [1:0]          free_valid,
  output logic [1:0][ENTRY_WIDTH-1:0] free_entry,
  output logic [1:0]          retry_sent
);

  localparam int SOURCES = 12;

  function automatic logic [SOURCES-1:0] lowest_set(input logic [SOURCES-1:0] bits);
    logic [SOURCES-1:0] below;
    below = bits << 1;
    for (int step = 1; step < SOURCES; step = step * 2)
      below = below | (below << step);
    return bits & ~below;
  endfunction

  // sources
  logic [SOURCES-1:0]       request;
  logic [SOURCES-1:0][71:0] source_flit;
  logic [SOURCES-1:0][ENTRY_WIDTH-1:0] source_entry;
  logic [SOURCES-1:0]       source_grant;
  logic [SOURCES-1:0]       source_retry;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      request[s] = bank_valid[s];
      source_flit[s] = bank_flit[s];
      source_entry[s] = bank_entry[s];
    end
    request[8] = grant_valid;
    source_flit[8] = grant_flit;
    source_entry[8] = grant_entry;
    request[9] = snoop_valid;
    source_flit[9] = snoop_flit;
    source_entry[9] = '0;
    request[10] = retry_valid[0];
    source_flit[10] = retry_flit[0];
    source_entry[10] = '0;
    request[11] = retry_valid[1];
    source_flit[11] = retry_flit[1];
    source_entry[11] = '0;
  end

  assign source_grant = 12'h1FF;
  // a bank answers a read of a poison-pending line with a retry of its own
  always_comb begin
    for (int s = 0; s < 8; s++)
      source_retry[s] = bank_flit[s][71:69] == RSP_RETRY;
    source_retry[9:8] = 2'b00;
    source_retry[11:10] = 2'b11;
  end

  // port 0 takes the first request from the pointer up, port 1 the last one below it
  logic [3:0]         pointer;
  logic [SOURCES-1:0] at_or_above;
  logic [SOURCES-1:0] upper;
  logic [SOURCES-1:0] lower;
  logic [SOURCES-1:0] up_scan;
  logic [SOURCES-1:0] first_up;
  logic [SOURCES-1:0] down_scan;
  logic [SOURCES-1:0] down_reversed;
  logic [SOURCES-1:0] last_reversed;
  logic [SOURCES-1:0] first_down;
  logic               second;

  always_comb begin
    for (int s = 0; s < SOURCES; s++)
      at_or_above[s] = 4'(s) >= pointer;
  end

  assign upper = request & at_or_above;
  assign lower = request & ~at_or_above;
  assign up_scan = (|upper) ? upper : request;
  assign first_up = lowest_set(up_scan);
  assign down_scan = (|lower) ? lower : request;

  always_comb begin
    for (int s = 0; s < SOURCES; s++)
      down_reversed[s] = down_scan[SOURCES-1-s];
  end

  assign last_reversed = lowest_set(down_reversed);

  always_comb begin
    for (int s = 0; s < SOURCES; s++)
      first_down[s] = last_reversed[SOURCES-1-s];
  end

  assign second = |(request & ~first_up);

  // port assignment
  logic [1:0]         room;
  logic [SOURCES-1:0] select0;
  logic [SOURCES-1:0] select1;
  logic [SOURCES-1:0] taken;

  assign select0 = room[0] ? first_up : '0;
  assign select1 = ~room[1] ? '0 : (room[0] ? (second ? first_down : '0) : first_up);
  assign taken = select0 | select1;
  assign bank_taken = taken[7:0];
  assign grant_taken = taken[8];
  assign snoop_taken = taken[9];
  assign retry_taken = taken[11:10];

  logic [3:0] first_index;

  always_comb begin
    first_index = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (first_up[s])
        first_index = first_index | 4'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      pointer <= '0;
    else if (|(first_up & taken))
      pointer <= (first_index == 4'(SOURCES - 1)) ? 4'd0 : first_index + 4'd1;
  end

  // selected flits
  logic [1:0][71:0] new_flit;
  logic [1:0][ENTRY_WIDTH-1:0] new_entry;
  logic [1:0]       new_grant;
  logic [1:0]       new_retry;
  logic [1:0]       push;

  always_comb begin
    new_flit = '0;
    new_entry = '0;
    new_grant = '0;
    new_retry = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (select0[s]) begin
        new_flit[0] = new_flit[0] | source_flit[s];
        new_entry[0] = new_entry[0] | source_entry[s];
        new_grant[0] = new_grant[0] | source_grant[s];
        new_retry[0] = new_retry[0] | source_retry[s];
      end
      if (select1[s]) begin
        new_flit[1] = new_flit[1] | source_flit[s];
        new_entry[1] = new_entry[1] | source_entry[s];
        new_grant[1] = new_grant[1] | source_grant[s];
        new_retry[1] = new_retry[1] | source_retry[s];
      end
    end
  end

  assign push[0] = |select0;
  assign push[1] = |select1;

  // response port registers, each with a second entry
  logic [1:0]       ready;
  logic [1:0]       main_valid;
  logic [1:0]       spare_valid;
  logic [1:0][71:0] main_flit;
  logic [1:0][ENTRY_WIDTH+1:0] main_tag;
  logic [1:0]       handshake;

  assign ready = {rsp1_ready, rsp0_ready};
  assign rsp0_valid = main_valid[0] & ~core_rst;
  assign rsp1_valid = main_valid[1] & ~core_rst;
  assign rsp0_flit = main_flit[0];
  assign rsp1_flit = main_flit[1];

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic       main_load;
    logic       spare_load;
    logic       main_clk;
    logic       spare_clk;
    logic [ENTRY_WIDTH+1:0] new_tag;
    logic [71:0] stored_main_flit;
    logic [ENTRY_WIDTH+1:0] stored_main_tag;
    logic [71:0] stored_spare_flit;
    logic [ENTRY_WIDTH+1:0] stored_spare_tag;

    assign main_flit[p] = stored_main_flit;
    assign main_tag[p] = stored_main_tag;

    assign handshake[p] = main_valid[p] & ready[p] & ~core_rst;
    assign main_load = (push[p] & (~main_valid[p] | (handshake[p] & ~spare_valid[p])))
                     | (handshake[p] & spare_valid[p]);
    assign spare_load = push[p] & main_valid[p] & ~handshake[p];
    assign new_tag = {new_retry[p], new_grant[p], new_entry[p]};

    clock_gate u_gate_main (
      .clk       (clk),
      .enable    (main_load),
      .scan_en   (scan_en),
      .gated_clk (main_clk)
    );

    clock_gate u_gate_spare (
      .clk       (clk),
      .enable    (spare_load),
      .scan_en   (scan_en),
      .gated_clk (spare_clk)
    );

    always_ff @(posedge main_clk) begin
      if (handshake[p] & spare_valid[p]) begin
        stored_main_flit <= stored_spare_flit;
        stored_main_tag <= stored_spare_tag;
      end else begin
        stored_main_flit <= new_flit[p];
        stored_main_tag <= new_tag;
      end
    end

    always_ff @(posedge spare_clk) begin
      stored_spare_flit <= new_flit[p];
      stored_spare_tag <= new_tag;
    end

    always_ff @(posedge clk) begin
      if (core_rst) begin
        main_valid[p] <= 1'b0;
        spare_valid[p] <= 1'b0;
        room[p] <= 1'b0;
      end else begin
        if (handshake[p]) begin
          main_valid[p] <= spare_valid[p] | push[p];
          spare_valid[p] <= 1'b0;
          room[p] <= 1'b1;
        end else if (push[p]) begin
          main_valid[p] <= 1'b1;
          spare_valid[p] <= main_valid[p];
          room[p] <= ~main_valid[p];
        end else begin
          room[p] <= ~spare_valid[p];
        end
      end
    end

    // handshake effects
    always_ff @(posedge clk) begin
      if (core_rst) begin
        free_valid[p] <= 1'b0;
        retry_sent[p] <= 1'b0;
      end else begin
        free_valid[p] <= handshake[p] & main_tag[p][ENTRY_WIDTH];
        retry_sent[p] <= handshake[p] & main_tag[p][ENTRY_WIDTH+1];
      end
    end

    always_ff @(posedge clk) begin
      free_entry[p] <= main_tag[p][ENTRY_WIDTH-1:0];
    end
  end

endmodule
