// Cancellation of a resource from the tone buffer, and the tap store.
// Each group of the inverse stream (estimates k, k+1, k+128, k+129, two beats at one lane) is
// remodulated with the reference into the correction rnd(z, 5) and queued with its tone numbers
// for the tone buffer, whose channels read the words, subtract the correction and write them
// back. The tap store takes the capture stream and serves the sequencer's reads.
module canceller #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         res_start,
  input  logic         res_cancel,
  input  logic [10:0]  res_first_tone,
  input  logic         res_stride12,
  input  logic [8:0]   res_count,
  input  logic [511:0] ref_active,

  input  logic         inverse_valid,
  output logic         inverse_ready,
  input  logic [7:0]   inverse_index,
  input  logic [191:0] inverse_data,
  output logic         cancel_idle,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [43:0]  wb_tone,
  output logic [3:0]   wb_mask,
  output logic [135:0] wb_corr,
  input  logic         wb_idle,

  input  logic         capture_valid,
  input  logic [7:0]   capture_tap,
  input  logic [47:0]  capture_data,
  input  logic         capture_live,
  input  logic         tap_read,
  input  logic [7:0]   tap_address,
  output logic         tap_read_done,
  output logic [63:0]  tap_data
);

  // Resource descriptor
  logic [10:0] first_tone;
  logic [10:0] second_tone;
  logic        stride12;
  logic [8:0]  count;

  always_ff @(posedge clk) begin
    if (res_start) begin
      first_tone  <= res_first_tone;
      second_tone <= res_first_tone + (res_stride12 ? 11'd12 : 11'd4);
      stride12    <= res_stride12;
      count       <= res_count;
    end
  end

  // Input register
  logic         in_valid;
  logic [7:0]   in_index;
  logic [191:0] in_data;
  logic         in_move;
  logic [1:0]   queue_count;
  logic         queue_push;
  logic         queue_pop;
  logic [1:0]   queue_count_next;
  logic         in_valid_next;
  logic         group_in;

  always_comb begin
    in_move          = in_valid & (queue_count != 2'd2);
    queue_push       = in_move;
    queue_pop        = wb_valid & wb_ready;
    queue_count_next = queue_count + 2'(queue_push) - 2'(queue_pop);
    in_valid_next    = (in_valid & ~in_move) | group_in;
  end

  // inverse_ready is registered, so it is raised only when the input register is sure to be free
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid      <= 1'b0;
      inverse_ready <= 1'b0;
    end else begin
      in_valid      <= in_valid_next;
      inverse_ready <= ~in_valid_next | (queue_count_next != 2'd2);
    end
  end

  if (LANES == 1) begin : g_gather
    // Beat 2m holds estimates k and k + 128, beat 2m + 1 holds k + 1 and k + 129 (k = 2m). The
    // even beat gets the ready rule of a whole group, so the group it writes over has moved on,
    // and the register then stays invalid up to the odd beat, which is never refused.
    assign group_in = inverse_valid & inverse_ready & inverse_index[0];

    always_ff @(posedge clk) begin
      if (inverse_valid && inverse_ready) begin
        in_index <= {inverse_index[7:1], 1'b0};
        if (inverse_index[0]) begin
          in_data[95:48]   <= inverse_data[47:0];
          in_data[191:144] <= inverse_data[95:48];
        end else begin
          in_data[47:0]    <= inverse_data[47:0];
          in_data[143:96]  <= inverse_data[95:48];
        end
      end
    end
  end else begin : g_group
    assign group_in = inverse_valid & inverse_ready;

    always_ff @(posedge clk) begin
      if (inverse_valid && inverse_ready) begin
        in_index <= inverse_index;
        in_data  <= inverse_data;
      end
    end
  end

  // Remodulation, tone numbers and lane masks
  logic [3:0]       ref_low;
  logic [3:0]       ref_high;
  logic [7:0]       ref_bits;
  logic [10:0]      tone_step;
  logic [10:0]      tone_k;
  logic [10:0]      tone_k1;
  logic [1:0]       tone_far;
  logic [43:0]      lane_tone;
  logic [3:0]       lane_mask;
  logic [135:0]     lane_corr;

  function automatic logic [16:0] correction(input logic [23:0] h_x, input logic [23:0] h_y,
                                             input logic neg_x, input logic neg_y);
    logic [25:0] z;
    logic [20:0] r;
    z = {{2{h_x[23]}}, h_x} ^ {26{neg_x}};
    z = z + ({{2{h_y[23]}}, h_y} ^ {26{neg_y}}) + 26'(neg_x) + 26'(neg_y) + 26'd16;
    r = z[25:5];
    // Clipping to 17 bits changes no result, because y has 16
    if (r[20:16] != {5{r[16]}}) begin
      return r[20] ? 17'h10000 : 17'h0ffff;
    end
    return r[16:0];
  endfunction

  always_comb begin
    ref_low   = ref_active[4*in_index[6:1] +: 4];
    ref_high  = ref_active[256 + 4*in_index[6:1] +: 4];
    ref_bits  = {ref_high, ref_low};

    tone_step = stride12 ? ({in_index[7:0], 3'd0} + {1'b0, in_index[7:0], 2'd0})
                         : {1'b0, in_index[7:0], 2'd0};
    tone_k    = first_tone + tone_step;
    tone_k1   = second_tone + tone_step;
    tone_far  = stride12 ? 2'd3 : 2'd1;

    lane_tone = {tone_k1[10:9] + tone_far, tone_k1[8:0],
                 tone_k[10:9] + tone_far, tone_k[8:0],
                 tone_k1,
                 tone_k};

    lane_mask[0] = {1'b0, in_index} < count;
    lane_mask[1] = {1'b0, in_index} + 9'd1 < count;
    lane_mask[2] = {1'b0, in_index} + 9'd128 < count;
    lane_mask[3] = {1'b0, in_index} + 9'd129 < count;

    // z = h * (a + jb), a bit of 1 standing for -1
    for (int e = 0; e < 4; e++) begin
      logic [23:0] h_re;
      logic [23:0] h_im;
      logic        neg_a;
      logic        neg_b;
      h_re  = in_data[48*e +: 24];
      h_im  = in_data[48*e+24 +: 24];
      neg_a = ref_bits[2*e];
      neg_b = ref_bits[2*e+1];
      lane_corr[34*e +: 17]    = correction(h_re, h_im, neg_a, ~neg_b);
      lane_corr[34*e+17 +: 17] = correction(h_im, h_re, neg_a, neg_b);
    end
  end

  // Two-entry queue to the tone buffer
  logic [1:0][183:0] queue;
  logic              queue_head;
  logic              queue_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      if (queue_push) begin
        queue_tail <= ~queue_tail;
      end
      if (queue_pop) begin
        queue_head <= ~queue_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= {lane_corr, lane_mask, lane_tone};
    end
  end

  assign wb_valid = queue_count != 2'd0;
  assign wb_tone  = queue[queue_head][43:0];
  assign wb_mask  = queue[queue_head][47:44];
  assign wb_corr  = queue[queue_head][183:48];

  // End of the write-back
  logic [6:0] groups_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      cancel_idle <= 1'b1;
      groups_sent <= 7'd0;
    end else if (res_start) begin
      cancel_idle <= ~res_cancel;
      groups_sent <= 7'd0;
    end else begin
      if (queue_pop) begin
        groups_sent <= groups_sent + 7'd1;
      end
      if (groups_sent == 7'd64 && wb_idle) begin
        cancel_idle <= 1'b1;
      end
    end
  end

  // Tap store, a capture write before a read
  logic        tap_ce;
  logic        tap_we;
  logic [7:0]  tap_addr;
  logic [63:0] tap_wdata;
  logic [63:0] tap_rdata;
  logic        read_pending;
  logic        read_issued;
  logic        read_returning;
  logic        read_start;

  assign read_start = tap_read & ~read_pending & ~tap_read_done & ~capture_valid;

  // Taps of a live pass. The last taps of a pass arrive after the next resource
  // has started, so a pass stopped by a CAPTURE write stays closed even when a
  // capture of that next resource starts before they are through.
  logic capture_open;
  logic capture_store;

  assign capture_store = capture_valid & capture_live & (capture_open | (capture_tap == 8'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_open <= 1'b0;
    end else begin
      capture_open <= capture_live & (capture_open | (capture_valid & (capture_tap == 8'd0)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_ce         <= 1'b0;
      tap_we         <= 1'b0;
      read_pending   <= 1'b0;
      read_issued    <= 1'b0;
      read_returning <= 1'b0;
      tap_read_done  <= 1'b0;
    end else begin
      tap_ce         <= capture_store | read_start;
      tap_we         <= capture_store;
      read_issued    <= read_start;
      read_returning <= read_issued;
      tap_read_done  <= read_returning;
      if (read_start) begin
        read_pending <= 1'b1;
      end else if (read_returning) begin
        read_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    tap_addr  <= capture_valid ? capture_tap : tap_address;
    tap_wdata <= {{8{capture_data[47]}}, capture_data[47:24], {8{capture_data[23]}}, capture_data[23:0]};
    if (read_returning) begin
      tap_data <= tap_rdata;
    end
  end

  sram_256x64 u_tap_store (
    .rd_out  (tap_rdata),
    .addr_in (tap_addr),
    .we_in   (tap_we),
    .wd_in   (tap_wdata),
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce_in   (tap_ce)
  );

endmodule
