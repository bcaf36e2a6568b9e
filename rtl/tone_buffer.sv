// Eight tone banks, the load read path and the read-modify-write port of the write-back.
// Ingress always owns the macro pins, and the engine's access register of a bank only takes a
// read for a bank that ingress leaves free in the next cycle, so a read is never lost. The load
// reads out of order from a window of two groups and restores the order in three group slots,
// and a write-back word waits in its access register for as long as ingress holds the bank.
module tone_buffer (
  input  logic         clk,
  input  logic         rst,

  input  logic         res_start,
  input  logic         res_half,
  input  logic [10:0]  res_first_tone,
  input  logic         res_stride12,
  input  logic [8:0]   res_count,

  input  logic [7:0]   ingress_bank_we,
  input  logic [63:0]  ingress_bank_addr,
  input  logic [511:0] ingress_bank_data,
  input  logic [7:0]   ingress_busy_next,

  output logic         desc_valid,
  output logic [127:0] desc_tones,
  output logic [5:0]   desc_group,

  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [43:0]  wb_tone,
  input  logic [3:0]   wb_mask,
  input  logic [135:0] wb_corr,
  output logic [511:0] wb_bank_word,
  output logic [271:0] wb_bank_corr,
  input  logic [511:0] wb_bank_new,
  output logic         wb_idle,

  output logic         stall_cycle
);

  // Resource descriptor
  logic       half;
  logic       word_sel;
  logic       part_sel;
  logic       step3;
  logic [8:0] count;
  logic [8:0] first_beat;
  logic [3:0][1:0] pair_of;

  always_ff @(posedge clk) begin
    if (res_start) begin
      half       <= res_half;
      word_sel   <= res_first_tone[1];
      part_sel   <= res_first_tone[0];
      step3      <= res_stride12;
      count      <= res_count;
      first_beat <= res_first_tone[10:2];
      for (int j = 0; j < 4; j++) begin
        pair_of[j] <= res_first_tone[3:2] + (res_stride12 ? 2'(3 * j) : 2'(j));
      end
    end
  end

  // Group decode: bank, row and need of the four estimates of a group
  typedef struct packed {
    logic [3:0][2:0] bank;
    logic [3:0][5:0] row;
    logic [3:0]      need;
  } group_t;

  function automatic group_t decode_group(input logic [8:0] base, input logic [6:0] group,
                                          input logic triple, input logic word,
                                          input logic [8:0] limit);
    group_t     d;
    logic [8:0] beat;
    for (int j = 0; j < 4; j++) begin
      beat       = base + (triple ? 9'(3 * j) : 9'(j));
      d.bank[j]  = {beat[2] ^ word ^ beat[7], beat[1:0]};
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
  logic            w0_done;
  group_t          refill;
  group_t          init0;
  group_t          init1;
  logic [8:0]      group_step;

  // Bank access state
  logic [7:0]       access_valid;
  logic [7:0]       access_write;
  logic [7:0]       access_load;
  logic [7:0][7:0]  access_addr;
  logic [7:0][63:0] access_data;
  logic [7:0]       execute;
  logic [7:0]       access_free;
  logic [7:0]       flight_valid;
  logic [7:0]       flight_load;
  logic [7:0][7:0]  flight_addr;
  logic [7:0][33:0] flight_info;
  logic [7:0]       read_valid;
  logic [7:0]       read_load;
  logic [7:0][7:0]  read_addr;
  logic [7:0][33:0] read_info;
  logic [7:0][63:0] read_data;
  logic [7:0]       read_waiting;
  logic [7:0]       move;
  logic [7:0][63:0] bank_rdata;

  always_comb begin
    group_step = step3 ? 9'd12 : 9'd4;
    init0      = decode_group(first_beat, 7'd0, step3, word_sel, count);
    init1      = decode_group(first_beat + group_step, 7'd1, step3, word_sel, count);
    refill     = decode_group(next_base, w1_group + 7'd1, step3, word_sel, count);

    for (int x = 0; x < 8; x++) begin
      load_free[x] = ~ingress_busy_next[x] & access_free[x];
    end

    for (int j = 0; j < 4; j++) begin
      want0[j] = w0_valid & w0_todo[j] & load_free[w0.bank[j]];
      want1[j] = w1_valid & w1_todo[j] & load_free[w1.bank[j]];
      for (int k = 0; k < 4; k++) begin
        if (w0_valid && w0_todo[k] && w0.bank[k] == w1.bank[j]) begin
          want1[j] = 1'b0;
        end
      end
    end

    w0_done = w0_valid & ((w0_todo & ~want0) == 4'b0000);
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

  // Write-back requests
  logic [3:0][2:0] wb_lane_bank;
  logic [3:0][7:0] wb_lane_addr;
  logic [7:0]      rmw_free;
  logic            wb_take;
  logic            wb_blocked;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      execute[x]      = access_valid[x] & ~ingress_bank_we[x];
      access_free[x]  = ~access_valid[x] | execute[x];
      read_waiting[x] = read_valid[x] & ~read_load[x];
      move[x]         = read_waiting[x] & access_free[x];
      // A bank holds at most two write-back reads that have not yet become writes. With a
      // third, a word could reach the read register while the one before it still waits there
      // behind a write that ingress blocks.
      rmw_free[x]     = ~ingress_busy_next[x] & access_free[x] & ~read_waiting[x]
                      & ~(access_valid[x] & ~access_write[x] & ~access_load[x]
                          & flight_valid[x] & ~flight_load[x]);
    end

    wb_take    = wb_valid;
    wb_blocked = 1'b0;
    for (int e = 0; e < 4; e++) begin
      wb_lane_bank[e] = {wb_tone[11*e+4] ^ wb_tone[11*e+1] ^ wb_tone[11*e+9], wb_tone[11*e+3 -: 2]};
      wb_lane_addr[e] = {half, wb_tone[11*e+1], wb_tone[11*e+10 -: 6]};
      if (wb_mask[e] && !rmw_free[wb_lane_bank[e]]) begin
        wb_take = 1'b0;
      end
      if (wb_mask[e] && ingress_busy_next[wb_lane_bank[e]]) begin
        wb_blocked = 1'b1;
      end
    end
  end

  assign wb_ready = wb_take;

  // Bank access registers
  logic [7:0]       load_issue;
  logic [7:0][5:0]  load_row;
  logic [7:0][1:0]  load_slot;
  logic [7:0]       rmw_issue;
  logic [7:0][7:0]  rmw_addr;
  logic [7:0][33:0] rmw_corr;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      load_issue[x] = 1'b0;
      load_row[x]   = '0;
      load_slot[x]  = '0;
      rmw_issue[x]  = 1'b0;
      rmw_addr[x]   = '0;
      rmw_corr[x]   = '0;
      for (int j = 0; j < 4; j++) begin
        if (want0[j] && w0.bank[j] == 3'(x)) begin
          load_issue[x] = 1'b1;
          load_row[x]   = load_row[x] | w0.row[j];
          load_slot[x]  = load_slot[x] | w0_slot;
        end
        if (want1[j] && w1.bank[j] == 3'(x)) begin
          load_issue[x] = 1'b1;
          load_row[x]   = load_row[x] | w1.row[j];
          load_slot[x]  = load_slot[x] | w1_slot;
        end
        if (wb_take && wb_mask[j] && wb_lane_bank[j] == 3'(x)) begin
          rmw_issue[x] = 1'b1;
          rmw_addr[x]  = rmw_addr[x] | wb_lane_addr[j];
          rmw_corr[x]  = rmw_corr[x] | wb_corr[34*j +: 34];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 8'h00;
      access_write <= 8'h00;
      access_load  <= 8'h00;
      flight_valid <= 8'h00;
      flight_load  <= 8'h00;
      read_valid   <= 8'h00;
      read_load    <= 8'h00;
    end else begin
      for (int x = 0; x < 8; x++) begin
        if (move[x]) begin
          access_valid[x] <= 1'b1;
          access_write[x] <= 1'b1;
          access_load[x]  <= 1'b0;
        end else if (load_issue[x]) begin
          access_valid[x] <= 1'b1;
          access_write[x] <= 1'b0;
          access_load[x]  <= 1'b1;
        end else if (rmw_issue[x]) begin
          access_valid[x] <= 1'b1;
          access_write[x] <= 1'b0;
          access_load[x]  <= 1'b0;
        end else if (execute[x]) begin
          access_valid[x] <= 1'b0;
        end

        flight_valid[x] <= execute[x] & ~access_write[x];
        flight_load[x]  <= access_load[x];

        if (flight_valid[x]) begin
          read_valid[x] <= 1'b1;
          read_load[x]  <= flight_load[x];
        end else if (move[x] || read_load[x]) begin
          read_valid[x] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 8; x++) begin
      if (move[x]) begin
        access_addr[x] <= read_addr[x];
        access_data[x] <= wb_bank_new[64*x +: 64];
      end else if (load_issue[x]) begin
        access_addr[x] <= {half, word_sel, load_row[x]};
        access_data[x] <= {62'd0, load_slot[x]};
      end else if (rmw_issue[x]) begin
        access_addr[x] <= rmw_addr[x];
        access_data[x] <= {30'd0, rmw_corr[x]};
      end

      flight_addr[x] <= access_addr[x];
      flight_info[x] <= access_data[x][33:0];

      if (flight_valid[x]) begin
        read_addr[x] <= flight_addr[x];
        read_info[x] <= flight_info[x];
        read_data[x] <= bank_rdata[x];
      end
    end
  end

  // Macros, ingress first
  for (genvar x = 0; x < 8; x++) begin : g_bank
    logic ingress;

    assign ingress = ingress_bank_we[x];

    sram_256x64 u_sram (
      .rd_out  (bank_rdata[x]),
      .addr_in (ingress ? ingress_bank_addr[8*x +: 8] : access_addr[x]),
      .we_in   (ingress | access_write[x]),
      .wd_in   (ingress ? ingress_bank_data[64*x +: 64] : access_data[x]),
      .clk     (clk),
      .ce_in   (ingress | access_valid[x])
    );

    assign wb_bank_word[64*x +: 64] = read_data[x];
    assign wb_bank_corr[34*x +: 34] = read_info[x];
  end

  always_comb begin
    wb_idle = 1'b1;
    for (int x = 0; x < 8; x++) begin
      if ((access_valid[x] && !access_load[x]) || (flight_valid[x] && !flight_load[x])
          || read_waiting[x]) begin
        wb_idle = 1'b0;
      end
    end
  end

  // Group slots. Within a slot, entry p holds the estimate that was read from bank p or p+4.
  logic [3:0][2:0][31:0] slot_word;
  logic [3:0][2:0]       slot_full;
  logic                  out_active;
  logic [5:0]            out_group;
  logic [1:0]            out_slot;
  logic [3:0]            out_need;
  logic [3:0]            out_full;
  logic [3:0][31:0]      out_word;
  logic                  out_ready;

  always_comb begin
    out_ready = out_active;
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
      for (int x = 0; x < 8; x++) begin
        for (int k = 0; k < 3; k++) begin
          if (read_valid[x] && read_load[x] && read_info[x][1:0] == 2'(k)) begin
            slot_full[x % 4][k] <= 1'b1;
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

    for (int x = 0; x < 8; x++) begin
      for (int k = 0; k < 3; k++) begin
        if (read_valid[x] && read_load[x] && read_info[x][1:0] == 2'(k)) begin
          slot_word[x % 4][k] <= part_sel ? read_data[x][63:32] : read_data[x][31:0];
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

  // Stall count
  always_ff @(posedge clk) begin
    if (rst) begin
      stall_cycle <= 1'b0;
    end else begin
      stall_cycle <= (w0_valid & ~w0_done)
                   | (|(access_valid & access_write & ingress_bank_we))
                   | (wb_valid & ~wb_take & wb_blocked);
    end
  end

endmodule
