// Once the tone buffer has sent its last group, no load read is left in a channel and no group slot
// is marked full, so the first group of the next load needs reads of its own. guard_and_count.sv
// takes this as given, and proves the rule on res_start that is assumed here. The rule on the tone
// bus is the one that ingress_pairs.sv proves on tone_ingress.
module load_drain_check (
  input logic            clk,
  input logic            rst,
  input logic            res_start,
  input logic            tone_bus_write,
  input logic [1:0]      tone_bus_pair,
  input logic            load_init,
  input logic            out_active,
  input logic            w0_valid,
  input logic            w1_valid,
  input logic [3:0][2:0] slot_full
);
  logic started = 1'b0;
  logic written;
  logic [1:0] last_pair;
  logic [3:0][1:0] access_load;
  logic [3:0][1:0] flight_load;
  logic [3:0][1:0] read_load;

  for (genvar p = 0; p < 4; p++) begin : g_channel
    assign access_load[p] = g_channel[p].u_channel.access_valid & g_channel[p].u_channel.access_load;
    assign flight_load[p] = g_channel[p].u_channel.flight_valid & g_channel[p].u_channel.flight_load;
    assign read_load[p]   = g_channel[p].u_channel.read_valid & g_channel[p].u_channel.read_load;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst) begin
      written <= 1'b0;
    end else if (tone_bus_write) begin
      written   <= 1'b1;
      last_pair <= tone_bus_pair;
    end
  end

  always_comb begin
    if (!started) assume (rst);
    if (started && res_start) assume (!load_init && !out_active);
    if (started && !rst && tone_bus_write && written) assume (tone_bus_pair == last_pair + 2'd1);
    if (started && !load_init && !out_active)
      assert (!w0_valid && !w1_valid && slot_full == '0 && access_load == '0 && flight_load == '0 &&
              read_load == '0);
  end
endmodule
