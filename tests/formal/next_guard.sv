// next_guard of the transform, against a copy that is loaded in every cycle without res_start
// instead of the cycles with it. The copy differs from next_guard only in the cycle after a
// res_start, and the forward pass never takes the guard then, because no load is complete in that
// cycle. The rules of res_start and res_guard are proved on the sequencer (start_rules.sv), and the
// load count on the tone buffer (load_count.sv). loads_left counts the load groups still to come
// after a res_start.
module next_guard_check (
  input logic             clk,
  input logic             rst,
  input logic             res_start,
  input logic [5:0]       res_guard,
  input logic [5:0]       next_guard,
  input logic             start_forward,
  input logic             stall,
  input logic             load_valid,
  input logic             fft_load_ready,
  input logic             loaded,
  input logic [5:0]       load_count,
  input logic [2:0]       phase,
  input logic [2:0]       stage,
  input logic [7:0]       count,
  input logic             cancel,
  input logic             capture,
  input logic [6:0]       valid,
  input logic [6:0][17:0] slot_bits
);
  localparam logic [2:0] PHASE_FORWARD = 3'd1;
  localparam logic [2:0] PHASE_CAPTURE = 3'd3;
  localparam logic [2:0] PHASE_FUSED   = 3'd4;
  localparam logic [2:0] PHASE_INVERSE = 3'd5;

  logic       started = 1'b0;
  logic       past_rst;
  logic       past_start;
  logic       past_ready;
  logic [5:0] past_guard;
  logic [6:0] loads_left;
  logic       since_start;
  logic [5:0] guard_any;
  logic       loading;
  logic       inverse_in_flight;

  always_ff @(posedge clk) begin
    started    <= 1'b1;
    past_rst   <= rst;
    past_start <= res_start;
    past_ready <= fft_load_ready;
    past_guard <= res_guard;
    if (rst) begin
      loads_left  <= 7'd0;
      since_start <= 1'b0;
    end else if (res_start) begin
      loads_left  <= 7'd64;
      since_start <= 1'b1;
    end else if (load_valid) begin
      loads_left  <= loads_left - 7'd1;
    end
    if (!res_start) guard_any <= res_guard;
  end

  // Slot fields: phase in bits 17:15, stage in 14:12, count in 11:4
  always_comb begin
    inverse_in_flight = 1'b0;
    for (int k = 0; k < 7; k++)
      if (valid[k] && (slot_bits[k][17:15] == PHASE_FUSED || slot_bits[k][17:15] == PHASE_INVERSE))
        inverse_in_flight = 1'b1;
    loading = loads_left != 7'd0 || loaded;
  end

  always_comb begin
    if (!started) assume (rst);
    if (started && res_start) assume (past_ready && !past_start && !past_rst);
    if (started && res_guard != past_guard) assume (res_start || past_rst);
    if (started && load_valid) assume (loads_left != 7'd0 && !res_start);

    if (started) begin
      // Lemmas: a load runs only between res_start and the forward pass of its resource
      assert (loads_left <= 7'd64);
      assert (load_count == 6'(7'd64 - loads_left));
      if (loaded) assert (loads_left == 7'd0);
      if (!since_start) assert (!loading);
      if (loading) begin
        assert (!(phase == PHASE_FORWARD && (cancel || capture || stage != 3'd7 || count <= 8'd55)));
        assert (phase != PHASE_CAPTURE && phase != PHASE_FUSED && phase != PHASE_INVERSE);
        assert (!inverse_in_flight);
      end
      if (since_start && !past_start) assert (guard_any == next_guard);

      // What the load count and the fault need
      if (fft_load_ready) assert (!loading);
      if (start_forward) assert (!past_start);
      if (start_forward && !stall) assert (guard_any == next_guard);
    end
    if (started) cover (start_forward && !stall && since_start);
  end
endmodule

bind fft_engine next_guard_check u_next_guard_check (.*, .slot_bits(slot));
