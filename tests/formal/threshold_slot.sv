// The core reset and the transform, with every other input free. The checker computes slot_free and
// hold_valid as they would be with valid[1] left out of threshold_slot, and shows that both equal
// the real ones from the power-up reset on.
module threshold_slot_top (
  input  logic         clk,
  input  logic         rst_n,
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
  logic rst;

  reset_sync u_rst_core (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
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

  localparam logic [2:0] PHASE_THRESHOLD = 3'd2;

  // Power-up reset of three cycles. rst is high from cycle 2, and the checks start in cycle 3,
  // because the synchronizer's own flops start from any value.
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd3) age <= age + 2'd1;
  end

  // Transform state
  logic [6:0] valid;
  logic [2:0] slot_phase;
  logic [2:0] queue_count;
  logic [5:0] load_count;
  logic       lead_done;
  logic       slot_free;
  logic       hold_valid;

  assign valid       = u_fft_engine.valid;
  assign slot_phase  = u_fft_engine.slot[1].phase;
  assign queue_count = u_fft_engine.queue_count;
  assign load_count  = u_fft_engine.load_count;
  assign lead_done   = u_fft_engine.lead_done;
  assign slot_free   = u_fft_engine.slot_free;
  assign hold_valid  = u_fft_engine.hold_valid;

  // Faulty copies
  logic fault_threshold_slot;
  logic fault_slot_free;
  logic fault_hold_valid;
  logic stale_threshold;

  assign fault_threshold_slot = slot_phase == PHASE_THRESHOLD;
  assign fault_slot_free = !valid[1] || fault_threshold_slot;
  assign fault_hold_valid = queue_count != 3'd0 && fault_slot_free &&
                            (fault_threshold_slot || load_count != 6'd0 || lead_done);
  assign stale_threshold = !valid[1] && slot_phase == PHASE_THRESHOLD;

  always_comb begin
    if (age != 2'd3) assume (!rst_n);

    if (age == 2'd3) begin
      if (stale_threshold) assert (queue_count == 3'd0 || load_count != 6'd0 || lead_done);
      assert (fault_slot_free == slot_free);
      assert (fault_hold_valid == hold_valid);
    end

    // A stale threshold slot is reached in reset, and a run with one after reset needs a threshold
    // pass first, which is too deep. The lead state shows that the slot phase alone keeps the faulty
    // hold_valid low there.
    cover (age == 2'd3 && stale_threshold);
    cover (age == 2'd3 && !rst && queue_count != 3'd0 && load_count == 6'd0 && !lead_done && !valid[1]);
    cover (age == 2'd3 && !rst && hold_valid && !valid[1]);
  end
endmodule
