// Memory macros for the proofs. Every read bit is a free value, so a proof holds for any contents.

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  logic [63:0] data;
  assign rd_out = data;
endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  logic [63:0] data;
  assign rd_out = data;
endmodule

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);
  logic [63:0] data;
  assign rdata_out = data;
endmodule

// The memories above ignore their clocks, so their clock gates pass the clock through.
module ICGx1_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);
  assign GCLK = CLK;
endmodule
