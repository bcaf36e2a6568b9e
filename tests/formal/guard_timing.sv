// The transform alone, with every input free but for the rules on res_start and res_guard that
// start_rules.sv proves on the sequencer. The load input is free too, so the proof holds for any
// groups that the tone buffer sends. The checker keeps a copy of next_guard that is loaded in every
// cycle without res_start and held in a res_start cycle, and shows that the copy equals next_guard
// whenever the forward pass takes it. That holds because the forward pass never starts in the cycle
// after a res_start: res_start comes only after fft_load_ready, and fft_load_ready is never high
// while a load is pending.
module guard_timing_top (
  input  logic         clk,
  input  logic         rst,
  input  logic         res_start,
  input  logic [7:0]   res_delay,
  input  logic [5:0]   res_guard,
  input  logic [2:0]   res_threshold,
  input  logic         res_cancel,
  input  logic         res_capture,
  input  logic [15:0]  res_tag,
  input  logic         load_valid,
  input  logic [143:0] load_data,
  input  logic         inverse_ready,
  output logic         fft_load_ready,
  output logic         result_valid,
  output logic         inverse_valid,
  output logic         capture_valid
);
  fft_engine u_fft_engine (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .res_start      (res_start),
    .res_delay      (res_delay),
    .res_guard      (res_guard),
    .res_threshold  (res_threshold),
    .res_cancel     (res_cancel),
    .res_capture    (res_capture),
    .res_tag        (res_tag),
    .fft_load_ready (fft_load_ready),
    .load_valid     (load_valid),
    .load_data      (load_data),
    .result_valid   (result_valid),
    .result_rsrp    (),
    .result_floor   (),
    .result_tag     (),
    .inverse_valid  (inverse_valid),
    .inverse_ready  (inverse_ready),
    .inverse_index  (),
    .inverse_data   (),
    .capture_valid  (capture_valid),
    .capture_tap    (),
    .capture_data   ()
  );

  logic       start_forward;
  logic       stall;
  logic       load_pending;
  logic       loaded;
  logic [5:0] next_guard;

  assign start_forward = u_fft_engine.start_forward;
  assign stall         = u_fft_engine.stall;
  assign load_pending  = u_fft_engine.load_pending;
  assign loaded        = u_fft_engine.loaded;
  assign next_guard    = u_fft_engine.next_guard;

  // The rules of start_rules.sv, on the signals of the cycle before
  logic       started = 1'b0;
  logic       past_rst;
  logic       past_start;
  logic       past_ready;
  logic [5:0] past_guard;

  // The faulty copy: loaded whenever res_start is low
  logic [5:0] guard_copy;

  always_ff @(posedge clk) begin
    started    <= 1'b1;
    past_rst   <= rst;
    past_start <= res_start;
    past_ready <= fft_load_ready;
    past_guard <= res_guard;
    if (!res_start) guard_copy <= res_guard;
  end

  always_comb begin
    if (!started) assume (rst);
    if (started && res_start) assume (past_ready && !past_start && !past_rst);
    if (started && res_guard != past_guard) assume (res_start || past_rst);

    if (started && !rst) begin
      if (fft_load_ready) assert (!load_pending && !loaded);
      if (start_forward) assert (!past_start);
      if (start_forward && !stall) assert (guard_copy == next_guard);
    end

    // The copy differs from next_guard in the cycle after a res_start that changes the guard, and
    // the forward pass takes a guard after a load
    cover (started && !rst && past_start && guard_copy != next_guard);
    cover (started && !rst && start_forward && !stall);
  end
endmodule
