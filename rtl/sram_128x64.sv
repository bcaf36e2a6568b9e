// Resource map and filter history macro
module sram_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ce_in
);

  // The macro draws its clock energy on every edge, access or not, so its clock
  // runs only in the cycles that access it.
  logic macro_clk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (ce_in),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (macro_clk),
    .ce_in   (ce_in)
  );

endmodule
