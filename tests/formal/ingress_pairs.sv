// Consecutive written beats on the tone bus carry consecutive pairs, from the first written beat after
// a reset on. load_drain.sv takes this rule as given for the tone bus of the tone buffer.
module ingress_pairs_check (
  input logic       clk,
  input logic       rst,
  input logic       tone_bus_write,
  input logic [1:0] tone_bus_pair
);
  logic       started = 1'b0;
  logic       written;
  logic [1:0] last_pair;
  logic [2:0] run;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst) begin
      written <= 1'b0;
      run     <= 3'd0;
    end else if (tone_bus_write) begin
      written   <= 1'b1;
      last_pair <= tone_bus_pair;
      if (run != 3'd7) run <= run + 3'd1;
    end
  end

  always_comb begin
    if (!started) assume (rst);
    if (started && !rst && tone_bus_write && written) assert (tone_bus_pair == last_pair + 2'd1);
    cover (started && !rst && tone_bus_write && run == 3'd5);
  end
endmodule

bind tone_ingress ingress_pairs_check u_ingress_pairs_check (.*);
