// The sequencer, the filter and the report FIFO, with every other input free. In a cycle in which
// the filter gate is shut and rst is low, no result, scan read or report push reaches the filter,
// which together with filter_hold means that an always open gate changes nothing.
module filter_gate_top (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        handshake_rst,
  input  logic        handshake_rst_early,
  input  logic        ctrl_reset,
  input  logic        cross_req,
  input  logic        cross_we,
  input  logic [11:0] cross_addr,
  input  logic [31:0] cross_wdata,
  input  logic        cfg_enable,
  input  logic [31:0] cfg_kcoef,
  input  logic [31:0] cfg_kcoef_sinr,
  input  logic [1:0]  half_full,
  input  logic [1:0]  half_filling,
  input  logic        half_older,
  input  logic [5:0]  half_layer,
  input  logic [15:0] half_slot,
  input  logic [7:0]  half_symbol,
  input  logic        occasion_accepted,
  input  logic        accepted_half,
  input  logic        occasion_overrun,
  input  logic        occasion_frame_error,
  input  logic        stall_cycle,
  input  logic        ref_ready,
  input  logic        ref_busy,
  input  logic        fft_load_ready,
  input  logic        cancel_idle,
  input  logic        result_valid,
  input  logic [55:0] result_rsrp,
  input  logic [49:0] result_floor,
  input  logic [15:0] result_tag,
  input  logic        tap_read_done,
  input  logic [63:0] tap_data,
  input  logic        rpt_ready,
  output logic        rpt_valid,
  output logic [63:0] rpt_data
);
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic [1:0]  half_release;
  logic        ingress_enable;
  logic        ref_request;
  logic [9:0]  ref_n_id;
  logic [7:0]  ref_slot;
  logic [3:0]  ref_symbol;
  logic [10:0] ref_first_tone;
  logic        ref_stride12;
  logic        res_start;
  logic        res_half;
  logic [10:0] res_first_tone;
  logic        res_stride12;
  logic [8:0]  res_count;
  logic [7:0]  res_delay;
  logic [5:0]  res_guard;
  logic [2:0]  res_threshold;
  logic        res_cancel;
  logic        res_capture;
  logic [15:0] res_tag;
  logic        capture_live;
  logic        tap_read;
  logic [7:0]  tap_address;
  logic [3:0]  filter_k_rsrp;
  logic [3:0]  filter_k_sinr;
  logic        scan_read;
  logic [6:0]  scan_index;
  logic [23:0] scan_rsrp;
  logic        scan_history_valid;
  logic        hist_read;
  logic [6:0]  hist_index;
  logic        hist_read_done;
  logic [63:0] hist_data;
  logic        hist_valid;
  logic        hist_busy;
  logic        map_write;
  logic [6:0]  map_write_index;
  logic        entry_copy;
  logic [6:0]  entry_copy_index;
  logic        filter_busy;
  logic        report_push;
  logic [63:0] report_word;
  logic        report_pop;
  logic        report_sent;
  logic        gate_transform_enable;
  logic        gate_reference_enable;
  logic        gate_filter_enable;

  sequencer u_sequencer (.*);

  // The filter runs on the ungated clock, as it does with the gate held open
  l3_filter u_l3_filter (.*);

  report_if u_report_if (.*);

  // Results owed by the transform
  logic       started = 1'b0;
  logic [3:0] results_owed;
  logic       past_read_done;

  always_ff @(posedge clk) begin
    started        <= 1'b1;
    past_read_done <= hist_read_done && !rst;
    if (rst)
      results_owed <= 4'd0;
    else
      results_owed <= results_owed + 4'(res_start) - 4'(result_valid);
  end

  // The transform gives one result for each res_start, and none without one. No proof here shows
  // this, so it is assumed.
  always_comb begin
    if (!started) assume (rst);
    if (started && !rst && result_valid) assume (results_owed != 4'd0);
  end

  // Counters of the occasion, widened so that no sum wraps
  localparam logic [3:0] ST_FIND    = 4'd2;
  localparam logic [3:0] ST_RELEASE = 4'd8;
  localparam logic [3:0] ST_IDLE    = 4'd0;
  localparam logic [3:0] F_IDLE     = 4'd0;

  logic [3:0] sequence_state;
  logic [3:0] filter_state;
  logic [4:0] in_flight;
  logic [4:0] outstanding;
  logic [4:0] queued;
  logic [4:0] unreported;

  assign sequence_state = 4'(u_sequencer.state);
  assign filter_state   = 4'(u_l3_filter.state);
  assign in_flight      = 5'(u_sequencer.occasion_in_flight);
  assign outstanding    = 5'(u_sequencer.reports_outstanding);
  assign queued         = 5'(u_report_if.count) + 5'(report_pop);
  assign unreported     = 5'(results_owed) + 5'(filter_state != F_IDLE) + 5'(report_push);

  // Invariants for k-induction. A started resource is owed as a result, then runs in the filter, then
  // waits as a push, then sits in the report FIFO until its pop. A result that meets a busy filter is
  // lost, so occasion_in_flight may exceed the rest but never falls below it.
  always_comb begin
    if (started) begin
      assert (sequence_state <= ST_RELEASE);
      assert (!res_start || sequence_state == ST_FIND);
      assert (outstanding == in_flight + queued);
      assert (outstanding <= 5'd8);
      assert (!res_start || outstanding <= 5'd7);
      assert (in_flight >= unreported);
      assert (!report_push || filter_state == F_IDLE);
      if (sequence_state == ST_IDLE || sequence_state == ST_RELEASE)
        assert (in_flight == 5'd0);
    end
  end

  // Inputs of the filter while its gate is shut
  always_comb begin
    if (started && !rst && !gate_filter_enable) begin
      assert (!result_valid);
      assert (!report_push);
      assert (!scan_read);
    end
    if (started) cover (!rst && !gate_filter_enable && past_read_done);
  end
endmodule
