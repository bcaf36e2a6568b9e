// What the sequencer promises about res_start, res_count and res_guard, for the proof in guard_and_count.sv
module start_rules_check (
  input logic       clk,
  input logic       rst,
  input logic       res_start,
  input logic [5:0] res_guard,
  input logic [8:0] res_count,
  input logic       fft_load_ready
);
  logic       started = 1'b0;
  logic       past_rst;
  logic       past_start;
  logic       past_ready;
  logic [5:0] past_guard;

  always_ff @(posedge clk) begin
    started    <= 1'b1;
    past_rst   <= rst;
    past_start <= res_start;
    past_ready <= fft_load_ready;
    past_guard <= res_guard;
  end

  always_comb begin
    if (!started) assume (rst);
    if (started && res_start) assert (past_ready && !past_start && !past_rst);
    if (started && res_start) assert (res_count != 9'd0);
    if (started && res_guard != past_guard) assert (res_start || past_rst);
  end
endmodule

bind sequencer start_rules_check u_start_rules_check (.*);
