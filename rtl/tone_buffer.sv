// Central control of the tone buffer, in front of four channels that each hold a pair of banks.
// The load reads out of order from a window of two groups and restores the order in three group
// slots, and at one lane it is paced to one group every second cycle. The write-back splits each
// group into the halves of its two pairs, and each channel takes its own half when its banks are
// free, from a two-entry queue per pair or straight from the canceller's queue head while that
// queue is empty. Only the 32-bit tone of a load read comes back.
module tone_buffer #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         res_start,
  input  logic         res_half,
  input  logic [10:0]  res_first_tone,
  input  logic         res_stride12,
  input  logic [8:0]   res_count,

  input  logic [3:0]   half_rotation,

  input  logic         tone_bus_write,
  input  logic [8:0]   tone_bus_beat,
  input  logic [1:0]   tone_bus_pair,
  input  logic         tone_bus_half,
  input  logic [127:0] tone_bus_data,

  output logic         desc_valid,
  output logic [127:0] desc_tones,
  output logic [5:0]   desc_group,

  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [43:0]  wb_tone,
  input  logic [3:0]   wb_mask,
  input  logic [135:0] wb_corr,
  output logic         wb_idle,

  output logic         stall_cycle
);

  // Resource descriptor
  logic       half;
  logic       word_sel;
  logic       step3;
  logic [8:0] count;
  logic [8:0] first_beat;
  logic [1:0] rotation;
  logic [1:0] start_rotation;
  logic [3:0][1:0] pair_of;

  assign start_rotation = res_half ? half_rotation[3:2] : half_rotation[1:0];

  always_ff @(posedge clk) begin
    if (res_start) begin
      half       <= res_half;
      rotation   <= start_rotation;
      word_sel   <= res_first_tone[1];
      step3      <= res_stride12;
      count      <= res_count;
      first_beat <= res_first_tone[10:2];
      for (int j = 0; j < 4; j++) begin
        pair_of[j] <= res_first_tone[3:2] + start_rotation
                    + (res_stride12 ? 2'(3 * j) : 2'(j));
      end
    end
  end

  // Group decode: bank, row and need of the four estimates of a group. The pair of a beat is
  // its b[1:0] moved on by the rotation of the half.
  typedef struct packed {
    logic [3:0][2:0] bank;
    logic [3:0][5:0] row;
    logic [3:0]      need;
  } group_t;

  function automatic group_t decode_group(input logic [8:0] base, input logic [6:0] group,
                                          input logic triple, input logic word,
                                          input logic [1:0] turn, input logic [8:0] limit);
    group_t     d;
    logic [8:0] beat;
    for (int j = 0; j < 4; j++) begin
      beat       = base + (triple ? 9'(3 * j) : 9'(j));
      d.bank[j]  = {beat[2] ^ word ^ beat[7], beat[1:0] + turn};
      d.row[j]   = beat[8:3];
      d.need[j]  = {1'b0, group, 2'(j)} < {1'b0, limit};
    end
    return d;
  endfunction

  // Load issue window
  logic            load_init;
  logic            w0_valid;
  logic            w1_valid;
  group_t          w0;
  group_t          w1;
  logic [3:0]      w0_todo;
  logic [3:0]      w1_todo;
  logic [1:0]      w0_slot;
  logic [1:0]      w1_slot;
  logic [6:0]      w1_group;
  logic [8:0]      next_base;

  logic [7:0]      load_free;
  logic [3:0]      want0;
  logic [3:0]      want1;
  logic            w0_read;
  logic            w0_done;
  logic            window_due;
  group_t          refill;
  group_t          init0;
  group_t          init1;
  logic [8:0]      group_step;

  // Bank status from the channels. Bank x is entry x / 4 of channel x % 4.
  logic [3:0][1:0]       channel_load_free;
  logic [3:0]            channel_wb_idle;
  logic [3:0][1:0]       channel_load_done;
  logic [3:0][1:0][1:0]  channel_load_done_slot;
  logic [3:0][1:0][31:0] channel_load_done_tone;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      load_free[x] = channel_load_free[x % 4][x / 4];
    end
  end

  always_comb begin
    group_step = step3 ? 9'd12 : 9'd4;
    init0      = decode_group(first_beat, 7'd0, step3, word_sel, rotation, count);
    init1      = decode_group(first_beat + group_step, 7'd1, step3, word_sel, rotation, count);
    refill     = decode_group(next_base, w1_group + 7'd1, step3, word_sel, rotation, count);

    for (int j = 0; j < 4; j++) begin
      want0[j] = w0_valid & w0_todo[j] & load_free[w0.bank[j]];
      want1[j] = w1_valid & w1_todo[j] & load_free[w1.bank[j]];
      for (int k = 0; k < 4; k++) begin
        if (w0_valid && w0_todo[k] && w0.bank[k] == w1.bank[j]) begin
          want1[j] = 1'b0;
        end
      end
    end

    w0_read = w0_valid & ((w0_todo & ~want0) == 4'b0000);
    w0_done = w0_read & window_due;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_init <= 1'b0;
      w0_valid  <= 1'b0;
      w1_valid  <= 1'b0;
    end else begin
      load_init <= res_start;
      if (load_init) begin
        w0_valid <= 1'b1;
        w1_valid <= 1'b1;
      end else if (w0_done) begin
        w0_valid <= w1_valid;
        w1_valid <= w1_valid && (w1_group != 7'd63);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_init) begin
      w0        <= init0;
      w1        <= init1;
      w0_todo   <= init0.need;
      w1_todo   <= init1.need;
      w0_slot   <= 2'd0;
      w1_slot   <= 2'd1;
      w1_group  <= 7'd1;
      next_base <= first_beat + {group_step[7:0], 1'b0};
    end else if (w0_done) begin
      w0        <= w1;
      w0_todo   <= w1_todo & ~want1;
      w0_slot   <= w1_slot;
      w1        <= refill;
      w1_todo   <= refill.need;
      w1_slot   <= (w1_slot == 2'd2) ? 2'd0 : w1_slot + 2'd1;
      w1_group  <= w1_group + 7'd1;
      next_base <= next_base + group_step;
    end else begin
      w0_todo   <= w0_todo & ~want0;
      w1_todo   <= w1_todo & ~want1;
    end
  end

  // Write-back halves. Half h of a group holds estimates h and h + 2 (k and k + 128, or k + 1 and
  // k + 129), which lie in the two banks of one pair, and is sorted by bank on its way in.
  typedef struct packed {
    logic [1:0]       mask;
    logic [1:0][5:0]  row;
    logic [1:0][33:0] corr;
  } wb_half_t;

  wb_half_t [1:0]  group_half;
  logic [1:0][1:0] group_pair;
  logic [1:0]      group_need;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic swap;
      swap          = wb_tone[11*h+4] ^ wb_tone[11*h+1] ^ wb_tone[11*h+9];
      group_pair[h] = wb_tone[11*h+3 -: 2] + rotation;
      group_need[h] = wb_mask[h] | wb_mask[h+2];
      for (int b = 0; b < 2; b++) begin
        if (1'(b) ^ swap) begin
          group_half[h].mask[b] = wb_mask[h+2];
          group_half[h].row[b]  = wb_tone[11*(h+2)+10 -: 6];
          group_half[h].corr[b] = wb_corr[34*(h+2) +: 34];
        end else begin
          group_half[h].mask[b] = wb_mask[h];
          group_half[h].row[b]  = wb_tone[11*h+10 -: 6];
          group_half[h].corr[b] = wb_corr[34*h +: 34];
        end
      end
    end
  end

  // Pair queues
  wb_half_t [3:0][1:0] pair_queue;
  logic [3:0][1:0]     pair_count;
  logic [3:0]          pair_head;
  logic [3:0]          pair_tail;
  logic [3:0]          pair_room;
  logic                wb_enter;
  logic [3:0]          pair_arrive;
  wb_half_t [3:0]      pair_new;
  logic [3:0]          offer_valid;
  wb_half_t [3:0]      offer;
  logic [3:0]          channel_take;
  logic [3:0]          pair_push;
  logic [3:0]          pair_pop;

  // A group enters when both its pairs have room by the registered counts, so that the
  // canceller's queue never waits on a take in the same cycle. A half without estimates
  // needs no bank and is dropped here.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_room[p] = pair_count[p] != 2'd2;
    end
    wb_enter = wb_valid & (~group_need[0] | pair_room[group_pair[0]])
                        & (~group_need[1] | pair_room[group_pair[1]]);

    for (int p = 0; p < 4; p++) begin
      pair_arrive[p] = wb_enter & ((group_need[0] & group_pair[0] == 2'(p))
                                 | (group_need[1] & group_pair[1] == 2'(p)));
      pair_new[p]    = (group_pair[0] == 2'(p)) ? group_half[0] : group_half[1];
      offer_valid[p] = (pair_count[p] != 2'd0) | pair_arrive[p];
      offer[p]       = (pair_count[p] != 2'd0) ? pair_queue[p][pair_head[p]] : pair_new[p];
      pair_push[p]   = pair_arrive[p] & ~((pair_count[p] == 2'd0) & channel_take[p]);
      pair_pop[p]    = channel_take[p] & (pair_count[p] != 2'd0);
    end
  end

  assign wb_ready = wb_enter;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_count <= '0;
      pair_head  <= '0;
      pair_tail  <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        pair_count[p] <= pair_count[p] + 2'(pair_push[p]) - 2'(pair_pop[p]);
        if (pair_push[p]) begin
          pair_tail[p] <= ~pair_tail[p];
        end
        if (pair_pop[p]) begin
          pair_head[p] <= ~pair_head[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (pair_push[p]) begin
        pair_queue[p][pair_tail[p]] <= pair_new[p];
      end
    end
  end

  // Load issue of each bank
  logic [3:0][1:0]      load_issue;
  logic [3:0][1:0][5:0] load_row;
  logic [3:0][1:0][1:0] load_slot;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 2; b++) begin
        load_issue[p][b] = 1'b0;
        load_row[p][b]   = '0;
        load_slot[p][b]  = '0;
        for (int j = 0; j < 4; j++) begin
          if (want0[j] && w0.bank[j] == {1'(b), 2'(p)}) begin
            load_issue[p][b] = 1'b1;
            load_row[p][b]   = load_row[p][b] | w0.row[j];
            load_slot[p][b]  = load_slot[p][b] | w0_slot;
          end
          if (want1[j] && w1.bank[j] == {1'(b), 2'(p)}) begin
            load_issue[p][b] = 1'b1;
            load_row[p][b]   = load_row[p][b] | w1.row[j];
            load_slot[p][b]  = load_slot[p][b] | w1_slot;
          end
        end
      end
    end
  end

  // Channels. Channel p holds bank p as g_bank[0] and bank p + 4 as g_bank[1].
  for (genvar p = 0; p < 4; p++) begin : g_channel
    tone_channel #(
      .CHANNEL (p)
    ) u_channel (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .tone_bus_write (tone_bus_write),
      .tone_bus_beat  (tone_bus_beat),
      .tone_bus_pair  (tone_bus_pair),
      .tone_bus_half  (tone_bus_half),
      .tone_bus_data  (tone_bus_data),
      .half           (half),
      .word_sel       (word_sel),
      .res_start      (res_start),
      .res_odd_tone   (res_first_tone[0]),
      .load_issue     (load_issue[p]),
      .load_row       (load_row[p]),
      .load_slot      (load_slot[p]),
      .load_free      (channel_load_free[p]),
      .load_done      (channel_load_done[p]),
      .load_done_slot (channel_load_done_slot[p]),
      .load_done_tone (channel_load_done_tone[p]),
      .wb_valid       (offer_valid[p]),
      .wb_mask        (offer[p].mask),
      .wb_row         (offer[p].row),
      .wb_corr        (offer[p].corr),
      .wb_take        (channel_take[p]),
      .wb_idle        (channel_wb_idle[p])
    );
  end

  always_comb begin
    wb_idle = &channel_wb_idle;
    for (int p = 0; p < 4; p++) begin
      if (pair_count[p] != 2'd0) begin
        wb_idle = 1'b0;
      end
    end
  end

  // Group slots. Within a slot, entry p holds the estimate that was read in channel p.
  logic [3:0][2:0][31:0] slot_word;
  logic [3:0][2:0]       slot_full;
  logic                  out_active;
  logic [5:0]            out_group;
  logic [1:0]            out_slot;
  logic [3:0]            out_need;
  logic [3:0]            out_full;
  logic [3:0][31:0]      out_word;
  logic                  out_ready;
  logic                  leave_due;

  // Load pacing. At one lane the transform takes a load group every second cycle, so group g
  // may leave no earlier than load_time 2g + 4, where group 0 leaves without ingress, and may
  // finish its window no earlier than load_time 2g. The schedule counts from the load start, so
  // a late group does not delay the ones after it. Holding the window to the schedule as well
  // keeps a group slot from being read into before its group has left.
  if (LANES == 1) begin : g_pace
    logic [7:0] load_time;

    always_ff @(posedge clk) begin
      if (rst || load_init) begin
        load_time <= 8'd0;
      end else if (load_time != 8'hff) begin
        load_time <= load_time + 8'd1;
      end
    end

    assign window_due = w1_group - 7'd1 <= load_time[7:1];
    assign leave_due  = {1'b0, out_group} + 7'd2 <= load_time[7:1];
  end else begin : g_free
    assign window_due = 1'b1;
    assign leave_due  = 1'b1;
  end

  always_comb begin
    out_ready = out_active & leave_due;
    for (int j = 0; j < 4; j++) begin
      out_need[j] = {1'b0, out_group, 2'(j)} < count;
      case (out_slot)
        2'd0:    out_full[j] = slot_full[pair_of[j]][0];
        2'd1:    out_full[j] = slot_full[pair_of[j]][1];
        default: out_full[j] = slot_full[pair_of[j]][2];
      endcase
      case (out_slot)
        2'd0:    out_word[j] = slot_word[pair_of[j]][0];
        2'd1:    out_word[j] = slot_word[pair_of[j]][1];
        default: out_word[j] = slot_word[pair_of[j]][2];
      endcase
      if (out_need[j] && !out_full[j]) begin
        out_ready = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full  <= '0;
      out_active <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= out_ready;
      if (load_init) begin
        out_active <= 1'b1;
      end else if (out_ready && out_group == 6'd63) begin
        out_active <= 1'b0;
      end
      if (out_ready) begin
        for (int p = 0; p < 4; p++) begin
          slot_full[p][out_slot] <= 1'b0;
        end
      end
      for (int p = 0; p < 4; p++) begin
        for (int b = 0; b < 2; b++) begin
          for (int k = 0; k < 3; k++) begin
            if (channel_load_done[p][b] && channel_load_done_slot[p][b] == 2'(k)) begin
              slot_full[p][k] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_init) begin
      out_group <= 6'd0;
      out_slot  <= 2'd0;
    end else if (out_ready) begin
      out_group <= out_group + 6'd1;
      out_slot  <= (out_slot == 2'd2) ? 2'd0 : out_slot + 2'd1;
    end

    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < 3; k++) begin
          if (channel_load_done[p][b] && channel_load_done_slot[p][b] == 2'(k)) begin
            slot_word[p][k] <= channel_load_done_tone[p][b];
          end
        end
      end
    end

    for (int j = 0; j < 4; j++) begin
      desc_tones[32*j +: 32] <= out_need[j] ? out_word[j] : 32'd0;
    end
  end

  // The descrambler registers the reference bits of desc_group at the edge that loads
  // desc_tones, so it is given the group that leaves next.
  assign desc_group = out_group;

  // Stall count. The first group with estimates reaches the canceller's queue head at the same
  // cycle with or without ingress, and without ingress a group enters every cycle and the last
  // write lands four cycles after the last entry. So we count the cycles in which such a group
  // waits at the head, and after the last entry every cycle from the fifth on that still has a
  // half queued or an access in a bank. A load group counts only once it is due, because at one
  // lane its reads may wait on ingress ahead of its time without losing a cycle.
  logic       wb_words;
  logic [2:0] tail_cycles;

  assign wb_words = wb_valid & (group_need != 2'b00);

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_cycle <= 1'b0;
      tail_cycles <= 3'd0;
    end else begin
      stall_cycle <= (w0_valid & ~w0_read & window_due)
                   | (wb_words & ~wb_enter)
                   | (~wb_words & ~wb_idle & (tail_cycles == 3'd4));
      if (wb_words & wb_enter) begin
        tail_cycles <= 3'd0;
      end else if (tail_cycles != 3'd4) begin
        tail_cycles <= tail_cycles + 3'd1;
      end
    end
  end

endmodule
