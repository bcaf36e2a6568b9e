// Every write of the history SRAM is the filter's own committed write. A scan or register read that
// takes the port while the filter sits in F_WRITE without a commit must reach the macro as a read.
module history_write_check (
  input logic       clk,
  input logic       rst,
  input logic [3:0] state,
  input logic       commit,
  input logic       sram_ce,
  input logic       sram_we,
  input logic       scan_read,
  input logic       hist_read
);
  localparam logic [3:0] F_WRITE = 4'd10;

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (rst);
    if (started && sram_ce && sram_we)
      assert (state == F_WRITE && commit);
    if (started) cover (state == F_WRITE && !commit && sram_ce && (scan_read || hist_read));
  end
endmodule

bind l3_filter history_write_check u_history_write_check (.*, .state(state));
