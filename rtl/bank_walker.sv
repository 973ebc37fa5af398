module bank_walker
  import prs_pkg::*;
(
  input  logic       clk,
  input  logic       core_rst,
  input  logic       scan_en,
  input  logic       start,
  input  logic       issue,
  input  logic       retire,
  output logic       init_active,
  output logic       request,
  output logic [7:0] set,
  output logic       init_done,
  output logic       walk_done
);

  logic [8:0] count;
  logic [1:0] in_flight;
  logic       walking;

  assign set = count[7:0];
  assign request = walking & ~count[8];

  // set counter for initialization and walks, with the issue at its gate
  logic count_clk;

  clock_gate u_gate_count (
    .clk       (clk),
    .enable    (core_rst | init_active | start | issue),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (core_rst | (start & ~init_active))
      count <= '0;
    else
      count <= count + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      init_active <= 1'b1;
      init_done <= 1'b0;
    end else if (init_active & (count[7:0] == 8'(INIT_CYCLES - 1))) begin
      init_active <= 1'b0;
      init_done <= 1'b1;
    end
  end

  // walk state
  always_ff @(posedge clk) begin
    if (core_rst) begin
      walking <= 1'b0;
      walk_done <= 1'b0;
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {1'b0, issue} - {1'b0, retire};
      if (start) begin
        walking <= 1'b1;
        walk_done <= 1'b0;
      end else if (walking & count[8] & (in_flight == 2'd0)) begin
        walking <= 1'b0;
        walk_done <= 1'b1;
      end
    end
  end

endmodule
