module poison_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  // clock only in cycles that read or write, as for the directory SRAMs
  clock_gate u_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
