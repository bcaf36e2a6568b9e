// A write-back read of a channel is never held back by ingress once it sits in an access register,
// and a word that reaches the read register never lands on a word that still waits there. The tone
// bus and the offered halves are free, so this holds for every beat pattern, with beats on the same
// pair in any number of cycles in a row. Loads are held off, because a load never meets a write-back.
module wb_read_register_check (
  input logic       clk,
  input logic       rst,
  input logic [1:0] load_issue,
  input logic       write_valid,
  input logic [1:0] access_read,
  input logic [1:0] flight_valid,
  input logic [1:0] read_waiting,
  input logic [1:0] move,
  input logic [1:0] rmw_issue
);
  logic started = 1'b0;
  logic [1:0] ran_ahead = '0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    for (int b = 0; b < 2; b++) begin
      if (rmw_issue[b] && read_waiting[b]) ran_ahead[b] <= 1'b1;
    end
  end

  always_comb begin
    assume (load_issue == 2'b00);
    if (!started) assume (rst);
    if (started && !rst) begin
      for (int b = 0; b < 2; b++) begin
        assert (!(access_read[b] && write_valid));
        assert (!(flight_valid[b] && read_waiting[b] && !move[b]));
      end
    end
    cover (ran_ahead[0] && flight_valid[0] && read_waiting[0] && move[0]);
  end
endmodule

bind tone_channel wb_read_register_check u_wb_read_register_check (.*);
