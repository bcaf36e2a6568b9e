// Wildebeest-MEAS top
module wildebeest_meas #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctrl_clk,
  input  logic         ctrl_rst_n,

  input  logic         tone_valid,
  input  logic [127:0] tone_data,
  input  logic [15:0]  tone_tag,

  output logic         rpt_valid,
  output logic [63:0]  rpt_data,
  input  logic         rpt_ready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  if (LANES != 1 && LANES != 2) begin : g_lanes_check
    $error("wildebeest_meas is built for LANES = 1 or 2 only");
  end

  // The chains are stitched in the layout flow
  assign scan_out = 16'b0;

  // Resets
  logic rst;
  logic ctrl_rst;
  logic ctrl_rst_early;
  logic handshake_rst;
  logic handshake_rst_early;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst       (rst),
    .rst_early ()
  );

  reset_sync u_rst_ctrl (
    .clk       (ctrl_clk),
    .rst_n_in  (ctrl_rst_n),
    .rst       (ctrl_rst),
    .rst_early (ctrl_rst_early)
  );

  reset_sync u_rst_handshake (
    .clk       (clk),
    .rst_n_in  (ctrl_rst_n),
    .rst       (handshake_rst),
    .rst_early (handshake_rst_early)
  );

  // Clock gates
  logic gate_transform_enable;
  logic gate_reference_enable;
  logic gate_filter_enable;
  logic transform_clk;
  logic reference_clk;
  logic filter_clk;

  clock_gate u_gate_transform (
    .clk     (clk),
    .enable  (gate_transform_enable),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (transform_clk)
  );

  clock_gate u_gate_reference (
    .clk     (clk),
    .enable  (gate_reference_enable),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (reference_clk)
  );

  clock_gate u_gate_filter (
    .clk     (clk),
    .enable  (gate_filter_enable),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (filter_clk)
  );

  // Register crossing
  logic        cross_req;
  logic        cross_we;
  logic [11:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        cfg_enable;
  logic [31:0] cfg_kcoef;
  logic [31:0] cfg_kcoef_sinr;

  // Occasions
  logic        ingress_enable;
  logic [1:0]  half_full;
  logic [1:0]  half_filling;
  logic        half_older;
  logic [5:0]  half_layer;
  logic [15:0] half_slot;
  logic [7:0]  half_symbol;
  logic [1:0]  half_release;
  logic        occasion_accepted;
  logic        accepted_half;
  logic        occasion_overrun;
  logic        occasion_frame_error;
  logic        stall_cycle;

  // Reference request
  logic        ref_request;
  logic [9:0]  ref_n_id;
  logic [7:0]  ref_slot;
  logic [3:0]  ref_symbol;
  logic [10:0] ref_first_tone;
  logic        ref_stride12;
  logic        ref_ready;
  logic        ref_busy;
  logic [511:0] ref_active;

  // Resource start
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

  // Tone bus, load and write-back
  logic         tone_bus_write;
  logic [8:0]   tone_bus_beat;
  logic [1:0]   tone_bus_pair;
  logic         tone_bus_half;
  logic [3:0]   half_rotation;
  logic [127:0] tone_bus_data;
  logic         desc_valid;
  logic [127:0] desc_tones;
  logic [5:0]   desc_group;
  logic         wb_valid;
  logic         wb_ready;
  logic [43:0]  wb_tone;
  logic [3:0]   wb_mask;
  logic [135:0] wb_corr;
  logic         wb_idle;

  // Transform
  logic         fft_load_ready;
  logic         load_valid;
  logic [143:0] load_data;
  logic         result_valid;
  logic [55:0]  result_rsrp;
  logic [49:0]  result_floor;
  logic [15:0]  result_tag;
  logic         inverse_valid;
  logic         inverse_ready;
  logic [7:0]   inverse_index;
  logic [191:0] inverse_data;
  logic         capture_valid;
  logic [7:0]   capture_tap;
  logic [47:0]  capture_data;
  logic         capture_live;
  logic         cancel_idle;

  // Tap store reads
  logic        tap_read;
  logic [7:0]  tap_address;
  logic        tap_read_done;
  logic [63:0] tap_data;

  // Filter and reports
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

  // Tone path
  tone_ingress u_tone_ingress (
    .clk                  (clk),
    .rst                  (rst),
    .tone_valid           (tone_valid),
    .tone_data            (tone_data),
    .tone_tag             (tone_tag),
    .ingress_enable       (ingress_enable),
    .half_full            (half_full),
    .half_filling         (half_filling),
    .half_older           (half_older),
    .half_layer           (half_layer),
    .half_slot            (half_slot),
    .half_symbol          (half_symbol),
    .half_release         (half_release),
    .occasion_accepted    (occasion_accepted),
    .accepted_half        (accepted_half),
    .occasion_overrun     (occasion_overrun),
    .occasion_frame_error (occasion_frame_error),
    .half_rotation        (half_rotation),
    .tone_bus_write       (tone_bus_write),
    .tone_bus_beat        (tone_bus_beat),
    .tone_bus_pair        (tone_bus_pair),
    .tone_bus_half        (tone_bus_half),
    .tone_bus_data        (tone_bus_data)
  );

  tone_buffer #(
    .LANES (LANES)
  ) u_tone_buffer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .res_start         (res_start),
    .res_half          (res_half),
    .res_first_tone    (res_first_tone),
    .res_stride12      (res_stride12),
    .res_count         (res_count),
    .half_rotation     (half_rotation),
    .tone_bus_write    (tone_bus_write),
    .tone_bus_beat     (tone_bus_beat),
    .tone_bus_pair     (tone_bus_pair),
    .tone_bus_half     (tone_bus_half),
    .tone_bus_data     (tone_bus_data),
    .desc_valid        (desc_valid),
    .desc_tones        (desc_tones),
    .desc_group        (desc_group),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_tone           (wb_tone),
    .wb_mask           (wb_mask),
    .wb_corr           (wb_corr),
    .wb_idle           (wb_idle),
    .stall_cycle       (stall_cycle)
  );

  seq_gen u_seq_gen (
    .clk            (reference_clk),
    .rst            (rst),
    .ref_request    (ref_request),
    .ref_n_id       (ref_n_id),
    .ref_slot       (ref_slot),
    .ref_symbol     (ref_symbol),
    .ref_first_tone (ref_first_tone),
    .ref_stride12   (ref_stride12),
    .ref_ready      (ref_ready),
    .ref_busy       (ref_busy),
    .res_start      (res_start),
    .ref_active     (ref_active)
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

  fft_engine #(
    .LANES (LANES)
  ) u_fft_engine (
    .clk            (transform_clk),
    .rst            (rst),
    .scan_en        (scan_en),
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
    .result_rsrp    (result_rsrp),
    .result_floor   (result_floor),
    .result_tag     (result_tag),
    .inverse_valid  (inverse_valid),
    .inverse_ready  (inverse_ready),
    .inverse_index  (inverse_index),
    .inverse_data   (inverse_data),
    .capture_valid  (capture_valid),
    .capture_tap    (capture_tap),
    .capture_data   (capture_data)
  );

  canceller #(
    .LANES (LANES)
  ) u_canceller (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .res_start      (res_start),
    .res_cancel     (res_cancel),
    .res_first_tone (res_first_tone),
    .res_stride12   (res_stride12),
    .res_count      (res_count),
    .ref_active     (ref_active),
    .inverse_valid  (inverse_valid),
    .inverse_ready  (inverse_ready),
    .inverse_index  (inverse_index),
    .inverse_data   (inverse_data),
    .cancel_idle    (cancel_idle),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_tone        (wb_tone),
    .wb_mask        (wb_mask),
    .wb_corr        (wb_corr),
    .wb_idle        (wb_idle),
    .capture_valid  (capture_valid),
    .capture_tap    (capture_tap),
    .capture_data   (capture_data),
    .capture_live   (capture_live),
    .tap_read       (tap_read),
    .tap_address    (tap_address),
    .tap_read_done  (tap_read_done),
    .tap_data       (tap_data)
  );

  // Control
  l3_filter u_l3_filter (
    .clk                (filter_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .result_valid       (result_valid),
    .result_rsrp        (result_rsrp),
    .result_floor       (result_floor),
    .result_tag         (result_tag),
    .filter_k_rsrp      (filter_k_rsrp),
    .filter_k_sinr      (filter_k_sinr),
    .scan_read          (scan_read),
    .scan_index         (scan_index),
    .scan_rsrp          (scan_rsrp),
    .scan_history_valid (scan_history_valid),
    .hist_read          (hist_read),
    .hist_index         (hist_index),
    .hist_read_done     (hist_read_done),
    .hist_data          (hist_data),
    .hist_valid         (hist_valid),
    .hist_busy          (hist_busy),
    .map_write          (map_write),
    .map_write_index    (map_write_index),
    .entry_copy         (entry_copy),
    .entry_copy_index   (entry_copy_index),
    .report_push        (report_push),
    .report_word        (report_word),
    .filter_busy        (filter_busy)
  );

  report_if u_report_if (
    .clk         (clk),
    .rst         (rst),
    .report_push (report_push),
    .report_word (report_word),
    .rpt_valid   (rpt_valid),
    .rpt_data    (rpt_data),
    .rpt_ready   (rpt_ready),
    .report_pop  (report_pop),
    .report_sent (report_sent)
  );

  sequencer u_sequencer (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .handshake_rst         (handshake_rst),
    .handshake_rst_early   (handshake_rst_early),
    .ctrl_reset            (ctrl_rst),
    .cross_req             (cross_req),
    .cross_we              (cross_we),
    .cross_addr            (cross_addr),
    .cross_wdata           (cross_wdata),
    .cross_ack             (cross_ack),
    .cross_rdata           (cross_rdata),
    .cfg_enable            (cfg_enable),
    .cfg_kcoef             (cfg_kcoef),
    .cfg_kcoef_sinr        (cfg_kcoef_sinr),
    .half_full             (half_full),
    .half_filling          (half_filling),
    .half_older            (half_older),
    .half_layer            (half_layer),
    .half_slot             (half_slot),
    .half_symbol           (half_symbol),
    .half_release          (half_release),
    .ingress_enable        (ingress_enable),
    .occasion_accepted     (occasion_accepted),
    .accepted_half         (accepted_half),
    .occasion_overrun      (occasion_overrun),
    .occasion_frame_error  (occasion_frame_error),
    .stall_cycle           (stall_cycle),
    .ref_request           (ref_request),
    .ref_n_id              (ref_n_id),
    .ref_slot              (ref_slot),
    .ref_symbol            (ref_symbol),
    .ref_first_tone        (ref_first_tone),
    .ref_stride12          (ref_stride12),
    .ref_ready             (ref_ready),
    .ref_busy              (ref_busy),
    .res_start             (res_start),
    .res_half              (res_half),
    .res_first_tone        (res_first_tone),
    .res_stride12          (res_stride12),
    .res_count             (res_count),
    .res_delay             (res_delay),
    .res_guard             (res_guard),
    .res_threshold         (res_threshold),
    .res_cancel            (res_cancel),
    .res_capture           (res_capture),
    .res_tag               (res_tag),
    .fft_load_ready        (fft_load_ready),
    .cancel_idle           (cancel_idle),
    .result_valid          (result_valid),
    .result_tag            (result_tag),
    .capture_live          (capture_live),
    .tap_read              (tap_read),
    .tap_address           (tap_address),
    .tap_read_done         (tap_read_done),
    .tap_data              (tap_data),
    .filter_k_rsrp         (filter_k_rsrp),
    .filter_k_sinr         (filter_k_sinr),
    .scan_read             (scan_read),
    .scan_index            (scan_index),
    .scan_rsrp             (scan_rsrp),
    .scan_history_valid    (scan_history_valid),
    .hist_read             (hist_read),
    .hist_index            (hist_index),
    .hist_read_done        (hist_read_done),
    .hist_data             (hist_data),
    .hist_valid            (hist_valid),
    .hist_busy             (hist_busy),
    .map_write             (map_write),
    .map_write_index       (map_write_index),
    .entry_copy            (entry_copy),
    .entry_copy_index      (entry_copy_index),
    .filter_busy           (filter_busy),
    .report_push           (report_push),
    .report_pop            (report_pop),
    .report_sent           (report_sent),
    .gate_transform_enable (gate_transform_enable),
    .gate_reference_enable (gate_reference_enable),
    .gate_filter_enable    (gate_filter_enable)
  );

  reg_if #(
    .LANES (LANES)
  ) u_reg_if (
    .ctrl_clk    (ctrl_clk),
    .rst         (ctrl_rst),
    .rst_early   (ctrl_rst_early),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .cross_req   (cross_req),
    .cross_we    (cross_we),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata),
    .cfg_enable  (cfg_enable),
    .cfg_kcoef   (cfg_kcoef),
    .cfg_kcoef_sinr (cfg_kcoef_sinr)
  );

endmodule
