// Working-buffer bank: 64 x 64 two-port register file, one read and one write a cycle
module regfile_64x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  // Each port's clock runs only in the cycles that use that port, because the
  // macro draws its clock energy on every edge of either clock.
  logic read_clk;
  logic write_clk;

  clock_gate u_gate_read (
    .clk     (clk),
    .enable  (ren),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  clock_gate u_gate_write (
    .clk     (clk),
    .enable  (wen),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .rdata_out (rdata),
    .wen_in    (wen),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
