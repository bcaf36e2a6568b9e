// Wildebeest-MEAS L1 top, the block with one butterfly lane
module wildebeest_meas_l1 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctrl_clk,
  input  logic         ctrl_rst_n,

  input  logic         tone_valid,
  input  logic [127:0] tone_data,
  input  logic [15:0]  tone_tag,

  output logic         rpt_valid,
  output logic [63:0]  rpt_data,
  input  logic         rpt_ready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  wildebeest_meas #(
    .LANES (1)
  ) u_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .ctrl_clk   (ctrl_clk),
    .ctrl_rst_n (ctrl_rst_n),
    .tone_valid (tone_valid),
    .tone_data  (tone_data),
    .tone_tag   (tone_tag),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (rpt_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
