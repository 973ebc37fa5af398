/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module sync_cell #(
  parameter int RESET_VALUE = 0
) (
  input  logic clk,
  input  logic rst_async_n,
  input  logic d,
  output logic q
);
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */

  // RESET_VALUE and rst_async_n stay unused because the kit's scan flops
  // have no reset pin, so both stages are plain flops
  logic first;

  always_ff @(posedge clk) begin
    first <= d;
    q <= first;
  end

endmodule
