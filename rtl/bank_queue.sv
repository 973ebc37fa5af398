module bank_queue
  import prs_pkg::*;
(
  input  logic          clk,
  input  logic          core_rst,
  input  logic          scan_en,
  input  logic          write0,
  input  bank_request_t data0,
  input  logic          write1,
  input  bank_request_t data1,
  input  logic          write1_first,
  input  logic          pop,
  input  logic          mark,
  output logic          head_valid,
  output bank_request_t head,
  output logic [3:0]    count,
  output logic          dead_queued
);

  bank_request_t entries [QUEUE_DEPTH];
  logic [2:0]    head_index;
  logic [2:0]    tail;
  logic [2:0]    second;
  logic [2:0]    slot0;
  logic [2:0]    slot1;
  logic [QUEUE_DEPTH-1:0] entry_clk;
  logic [QUEUE_DEPTH-1:0] occupied;
  logic [QUEUE_DEPTH-1:0] old;
  logic [QUEUE_DEPTH-1:0] dead;

  assign tail = head_index + count[2:0];
  assign second = tail + {2'b0, write1_first ? write1 : write0};
  assign slot0 = write1_first ? second : tail;
  assign slot1 = write1_first ? tail : second;
  assign head_valid = count != 4'd0;
  // an entry that was present at the mark leaves with its dead bit set
  always_comb begin
    head = entries[head_index];
    head.dead = entries[head_index].dead | old[head_index];
  end

  // entries, the port with priority first
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    logic          take0;
    logic          take1;
    bank_request_t stored;

    assign take0 = write0 & (slot0 == 3'(k));
    assign take1 = write1 & (slot1 == 3'(k));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (take0 | take1),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      if (take0)
        stored <= data0;
      else
        stored <= data1;
    end

    assign entries[k] = stored;
    assign occupied[k] = 4'(3'(k) - head_index) < count;
    assign dead[k] = stored.dead;
  end

  // An entry written before the ingress had the new mask carries a stale dead bit, so every entry present at the
  // mark counts as dead until it leaves.
  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (core_rst | (pop & (head_index == 3'(k))))
        old[k] <= 1'b0;
      else if (mark)
        old[k] <= occupied[k];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      dead_queued <= 1'b0;
    else
      dead_queued <= |(occupied & (old | dead));
  end

  // pointers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      head_index <= '0;
      count <= '0;
    end else begin
      count <= count + {3'b0, write0} + {3'b0, write1} - {3'b0, pop};
      if (pop)
        head_index <= head_index + 3'd1;
    end
  end

endmodule
