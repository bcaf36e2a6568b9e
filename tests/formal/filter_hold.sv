// With its inputs quiet and nothing in flight, an edge of the filter clock must leave every register
// of l3_filter as it was and must not clock the history macro, so an open filter gate is harmless then.
module filter_hold_check (
  input logic               clk,
  input logic               rst,
  input logic               result_valid,
  input logic               scan_read,
  input logic               hist_read,
  input logic               map_write,
  input logic               entry_copy,
  input logic               sram_ce,

  input logic [3:0]         state,
  input logic               report_push,
  input logic [55:0]        linear_rsrp,
  input logic [49:0]        noise_floor,
  input logic [15:0]        tag,
  input logic               history_pending,
  input logic [23:0]        old_rsrp,
  input logic [23:0]        old_sinr,
  input logic               log_pass,
  input logic [55:0]        norm,
  input logic [5:0]         shift_count,
  input logic [13:0]        log_rsrp,
  input logic [13:0]        log_floor,
  input logic signed [15:0] db_operand,
  input logic signed [25:0] db_sum,
  input logic signed [15:0] now_rsrp,
  input logic signed [15:0] now_sinr,
  input logic               mul_pass,
  input logic [3:0]         filter_k,
  input logic [3:0]         mul_bit,
  input logic signed [24:0] mul_operand,
  input logic signed [40:0] accumulator,
  input logic signed [23:0] step,
  input logic               step_carry,
  input logic signed [23:0] new_rsrp,
  input logic signed [23:0] new_sinr,
  input logic [63:0]        report_word,
  input logic [95:0]        valid_bits,
  input logic [95:0]        stale_bits,
  input logic               scan_history_valid,
  input logic               hist_valid_read,
  input logic [63:0]        hist_data,
  input logic               hist_valid,
  input logic               hist_issued,
  input logic               hist_read_done
);
  localparam logic [3:0] F_IDLE = 4'd0;

  logic started = 1'b0;
  logic quiet;
  logic past_quiet;
  logic past_push;

  // Filter sequence
  logic [4:0]  control;
  logic [4:0]  past_control;

  // Datapath
  logic [547:0] datapath;
  logic [547:0] past_datapath;

  // Entry bits and history port
  logic [260:0] history;
  logic [260:0] past_history;

  assign quiet = !rst && state == F_IDLE && !report_push && !hist_issued && !hist_read_done
              && !result_valid && !scan_read && !hist_read && !map_write && !entry_copy;

  assign control  = {state, report_push};
  assign datapath = {linear_rsrp, noise_floor, tag, history_pending, old_rsrp, old_sinr, log_pass,
                     norm, shift_count, log_rsrp, log_floor, db_operand, db_sum, now_rsrp, now_sinr,
                     mul_pass, filter_k, mul_bit, mul_operand, accumulator, step, step_carry,
                     new_rsrp, new_sinr, report_word};
  assign history  = {valid_bits, stale_bits, scan_history_valid, hist_valid_read, hist_data,
                     hist_valid, hist_issued, hist_read_done};

  always_ff @(posedge clk) begin
    started       <= 1'b1;
    past_quiet    <= quiet;
    past_push     <= report_push && !rst;
    past_control  <= control;
    past_datapath <= datapath;
    past_history  <= history;
  end

  always_comb begin
    if (!started) assume (rst);
    if (started && quiet) assert (!sram_ce);
    if (started && past_quiet) begin
      assert (control == past_control);
      assert (datapath == past_datapath);
      assert (history == past_history);
    end
    if (started) cover (quiet && past_push);
  end
endmodule

bind l3_filter filter_hold_check u_filter_hold_check (.*, .state(state));
