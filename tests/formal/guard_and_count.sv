// The tone buffer, the descrambler and the transform on one clock, with every input free but for the
// rules on res_start, res_count and res_guard that start_rules.sv proves on the sequencer, and the
// drained tone buffer that load_drain.sv proves. The load count and the next_guard property are both
// asserted and neither is assumed, so the solver closes the induction that joins them.
module guard_and_count_top (
  input  logic         clk,
  input  logic         rst,
  input  logic         res_start,
  input  logic         res_half,
  input  logic [10:0]  res_first_tone,
  input  logic         res_stride12,
  input  logic [8:0]   res_count,
  input  logic [3:0]   half_rotation,
  input  logic [7:0]   res_delay,
  input  logic [5:0]   res_guard,
  input  logic [2:0]   res_threshold,
  input  logic         res_cancel,
  input  logic         res_capture,
  input  logic [15:0]  res_tag,
  input  logic         tone_bus_write,
  input  logic [8:0]   tone_bus_beat,
  input  logic [1:0]   tone_bus_pair,
  input  logic         tone_bus_half,
  input  logic [127:0] tone_bus_data,
  input  logic         wb_valid,
  input  logic [43:0]  wb_tone,
  input  logic [3:0]   wb_mask,
  input  logic [135:0] wb_corr,
  input  logic [511:0] ref_active,
  input  logic         inverse_ready
);
  logic         desc_valid;
  logic [127:0] desc_tones;
  logic [5:0]   desc_group;
  logic         fft_load_ready;
  logic         load_valid;
  logic [143:0] load_data;

  tone_buffer u_tone_buffer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .res_start      (res_start),
    .res_half       (res_half),
    .res_first_tone (res_first_tone),
    .res_stride12   (res_stride12),
    .res_count      (res_count),
    .half_rotation  (half_rotation),
    .tone_bus_write (tone_bus_write),
    .tone_bus_beat  (tone_bus_beat),
    .tone_bus_pair  (tone_bus_pair),
    .tone_bus_half  (tone_bus_half),
    .tone_bus_data  (tone_bus_data),
    .desc_valid     (desc_valid),
    .desc_tones     (desc_tones),
    .desc_group     (desc_group),
    .wb_valid       (wb_valid),
    .wb_ready       (),
    .wb_tone        (wb_tone),
    .wb_mask        (wb_mask),
    .wb_corr        (wb_corr),
    .wb_idle        (),
    .stall_cycle    ()
  );

  descrambler u_descrambler (
    .clk        (clk),
    .rst        (rst),
    .desc_valid (desc_valid),
    .desc_tones (desc_tones),
    .desc_group (desc_group),
    .ref_active (ref_active),
    .load_valid (load_valid),
    .load_data  (load_data)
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
    .result_valid   (),
    .result_rsrp    (),
    .result_floor   (),
    .result_tag     (),
    .inverse_valid  (),
    .inverse_ready  (inverse_ready),
    .inverse_index  (),
    .inverse_data   (),
    .capture_valid  (),
    .capture_tap    (),
    .capture_data   ()
  );

  localparam logic [2:0] PHASE_IDLE      = 3'd0;
  localparam logic [2:0] PHASE_FORWARD   = 3'd1;
  localparam logic [2:0] PHASE_THRESHOLD = 3'd2;
  localparam logic [2:0] PHASE_CAPTURE   = 3'd3;
  localparam logic [2:0] PHASE_FUSED     = 3'd4;
  localparam logic [2:0] PHASE_INVERSE   = 3'd5;

  // Tone buffer state
  logic             load_init;
  logic             out_active;
  logic [5:0]       out_group;
  logic             window_valid;
  logic [3:0][2:0]  slot_full;
  logic [3:0][1:0]  access_load;
  logic [3:0][1:0]  flight_load;
  logic [3:0][1:0]  read_load;
  logic [8:0]       tone_count;

  assign load_init    = u_tone_buffer.load_init;
  assign out_active   = u_tone_buffer.out_active;
  assign out_group    = u_tone_buffer.out_group;
  assign window_valid = u_tone_buffer.w0_valid || u_tone_buffer.w1_valid;
  assign slot_full    = u_tone_buffer.slot_full;
  assign tone_count   = u_tone_buffer.count;

  for (genvar p = 0; p < 4; p++) begin : g_channel
    assign access_load[p] = u_tone_buffer.g_channel[p].u_channel.access_valid &
                            u_tone_buffer.g_channel[p].u_channel.access_load;
    assign flight_load[p] = u_tone_buffer.g_channel[p].u_channel.flight_valid &
                            u_tone_buffer.g_channel[p].u_channel.flight_load;
    assign read_load[p]   = u_tone_buffer.g_channel[p].u_channel.read_valid &
                            u_tone_buffer.g_channel[p].u_channel.read_load;
  end

  // Transform state
  logic             load_pending;
  logic             loaded;
  logic [5:0]       load_count;
  logic [2:0]       queue_count;
  logic [1:0]       lead_count;
  logic             hold_valid;
  logic             slot_free;
  logic             threshold_slot;
  logic [5:0]       next_guard;
  logic             start_forward;
  logic             stall;
  logic [2:0]       phase;
  logic [2:0]       stage;
  logic [7:0]       count;
  logic             cancel;
  logic             capture;
  logic [6:0]       valid;
  logic [6:0][17:0] slot_bits;

  assign load_pending   = u_fft_engine.load_pending;
  assign loaded         = u_fft_engine.loaded;
  assign load_count     = u_fft_engine.load_count;
  assign queue_count    = u_fft_engine.queue_count;
  assign lead_count     = u_fft_engine.lead_count;
  assign hold_valid     = u_fft_engine.hold_valid;
  assign slot_free      = u_fft_engine.slot_free;
  assign threshold_slot = u_fft_engine.threshold_slot;
  assign next_guard     = u_fft_engine.next_guard;
  assign start_forward  = u_fft_engine.start_forward;
  assign stall          = u_fft_engine.stall;
  assign phase          = u_fft_engine.phase;
  assign stage          = u_fft_engine.stage;
  assign count          = u_fft_engine.count;
  assign cancel         = u_fft_engine.cancel;
  assign capture        = u_fft_engine.capture;
  assign valid          = u_fft_engine.valid;
  assign slot_bits      = u_fft_engine.slot;

  // Checker state
  logic       started = 1'b0;
  logic       past_rst;
  logic       past_start;
  logic       past_ready;
  logic [5:0] past_guard;
  logic       since_start;
  logic [6:0] loads_left;
  logic [6:0] written;
  logic [3:0] age;
  logic [5:0] guard_any;

  always_ff @(posedge clk) begin
    started    <= 1'b1;
    past_rst   <= rst;
    past_start <= res_start;
    past_ready <= fft_load_ready;
    past_guard <= res_guard;
    if (rst) begin
      since_start <= 1'b0;
      loads_left  <= 7'd0;
      written     <= 7'd0;
      age         <= 4'd15;
    end else if (res_start) begin
      since_start <= 1'b1;
      loads_left  <= 7'd64;
      written     <= 7'd0;
      age         <= 4'd1;
    end else begin
      if (load_valid) loads_left <= loads_left - 7'd1;
      if (hold_valid) written <= written + 7'd1;
      if (age != 4'd15) age <= age + 4'd1;
    end
    if (!res_start) guard_any <= res_guard;
  end

  // Slot fields: phase in bits 17:15, stage in 14:12, count in 11:4
  logic       inverse_in_flight;
  logic [6:0] last_inverse;
  logic       tone_loads;

  always_comb begin
    inverse_in_flight = 1'b0;
    for (int k = 0; k < 7; k++) begin
      if (valid[k] && (slot_bits[k][17:15] == PHASE_FUSED || slot_bits[k][17:15] == PHASE_INVERSE))
        inverse_in_flight = 1'b1;
      last_inverse[k] = valid[k] && slot_bits[k][17:12] == {PHASE_INVERSE, 3'd7} &&
                        slot_bits[k][9:4] == 6'd63;
    end
    tone_loads = access_load != '0 || flight_load != '0 || read_load != '0 || slot_full != '0;
  end

  always_comb begin
    // Rules that start_rules proves on the sequencer
    if (!started) assume (rst);
    if (started && res_start) assume (past_ready && !past_start && !past_rst && res_count != 9'd0);
    if (started && res_guard != past_guard) assume (res_start || past_rst);

    // Rule that load_drain proves on the tone buffer
    if (started && !out_active && !load_init) assume (!window_valid && !tone_loads);

    if (started) begin
      // Group slots of the tone buffer
      assert (loads_left <= 7'd64);
      if (load_init) assert (loads_left == 7'd64 && !out_active && !desc_valid && !load_valid);
      if (out_active) assert (loads_left == 7'd64 - 7'(out_group) + 7'(desc_valid) + 7'(load_valid));
      if (!out_active && !load_init) assert (loads_left == 7'(desc_valid) + 7'(load_valid));
      if (load_init || out_active) assert (tone_count != 9'd0);

      // Latency of the first group. Its tone 0 is issued at age 2 and lands in its slot at age 6, so
      // the group leaves the descrambler at age 8 at the earliest.
      if (load_init) assert (age == 4'd1 && !window_valid && !tone_loads);
      if (since_start && age <= 4'd2) assert (access_load == '0);
      if (since_start && age <= 4'd3) assert (flight_load == '0);
      if (since_start && age <= 4'd4) assert (read_load == '0);
      if (since_start && age <= 4'd5) assert (slot_full == '0);
      if (since_start && age <= 4'd6) assert (!desc_valid);
      if (since_start && age <= 4'd7) assert (!load_valid);

      // Transform counters
      assert (phase <= PHASE_INVERSE);
      if (phase == PHASE_IDLE) assert (stage == 3'd0 && count == 8'd0);
      if (phase == PHASE_THRESHOLD || phase == PHASE_CAPTURE || phase == PHASE_FUSED) assert (stage == 3'd0);
      if (phase == PHASE_INVERSE) assert (stage >= 3'd2);
      if (phase != PHASE_CAPTURE) assert (count[7:6] == 2'd0);
      if (phase == PHASE_THRESHOLD && count >= 8'd2)
        assert (valid[1] && slot_bits[1][17:15] == PHASE_THRESHOLD);

      // Inverse slots in flight. The last inverse beat raises fft_load_ready as it leaves, so no slot
      // may be issued behind it.
      if (phase == PHASE_FORWARD || phase == PHASE_THRESHOLD || phase == PHASE_CAPTURE)
        assert (!inverse_in_flight);
      for (int k = 0; k < 7; k++)
        if (last_inverse[k]) assert (phase == PHASE_IDLE && (valid & ((7'd1 << k) - 7'd1)) == 7'd0);

      // Group count and load queue. Groups are counted as they arrive (loads_left) and as they leave
      // the queue (written), and the forward pass may start with the last group still queued.
      assert (queue_count <= 3'd4);
      assert (load_count == 6'(written));
      if (since_start) assert (written + 7'(queue_count) + loads_left == 7'd64);
      if (!since_start) assert (written == 7'd0 && queue_count == 3'd0 && lead_count == 2'd0);
      if (!since_start) assert (!load_pending && !loaded);
      if (!load_pending) assert (loads_left == 7'd0 && !loaded);
      if (!load_pending && queue_count != 3'd0)
        assert (queue_count == 3'd1 && written == 7'd63 && phase == PHASE_FORWARD && stage == 3'd0 &&
                count == 8'd1 && slot_free && !stall);
      if (loaded) assert (loads_left == 7'd0 && written >= 7'd63);
      if (load_pending && written == 7'd0 && queue_count == 3'd0) assert (lead_count == 2'd0);
      if (load_pending && written == 7'd0 && queue_count != 3'd0) assert (queue_count <= 3'(lead_count) + 3'd1);

      // The queue waits for the forward pass of the resource before and for the lead, and fills by
      // at most four groups before the threshold slots drain it
      if (load_pending && phase == PHASE_FORWARD)
        assert (stage == 3'd7 && !cancel && !capture && {4'd0, count} >= 12'd54 + 12'(age));
      if (load_pending && phase == PHASE_FORWARD && queue_count != 3'd0)
        assert (count >= 8'd62 + 8'(queue_count));
      if (load_pending && phase == PHASE_THRESHOLD && count <= 8'd1)
        assert (queue_count <= 3'd2 + 3'(count));
      if (load_pending && phase == PHASE_IDLE) assert (!valid[1] || slot_bits[1][17:15] == PHASE_THRESHOLD);

      // Loads run only between res_start and the forward pass
      if (since_start && !past_start) assert (guard_any == next_guard);
      if (load_pending || fft_load_ready) begin
        assert (!(phase == PHASE_FORWARD && (cancel || capture || stage != 3'd7 || count <= 8'd52)));
        assert (phase != PHASE_CAPTURE && phase != PHASE_FUSED && phase != PHASE_INVERSE);
        assert (!inverse_in_flight);
      end

      // Load count
      if (res_start) assert (loads_left == 7'd0);
      if (load_valid) assert (loads_left != 7'd0 && !res_start);

      // next_guard
      if (fft_load_ready) assert (!load_pending && queue_count == 3'd0);
      if (start_forward) assert (!past_start);
      if (start_forward && !stall) assert (guard_any == next_guard);
    end

    if (started) cover (hold_valid && written == 7'd63);
    if (started) cover (start_forward && !stall && since_start);
  end
endmodule
