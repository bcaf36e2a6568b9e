// One pair of tone banks, CHANNEL and CHANNEL + 4, with the registers that sit in the row channel
// between them, so that no bank word leaves the channel. The channel station samples the tone bus
// on every beat and marks the beats of its pair valid, and the bank write register puts both words
// on the macro pins, which ingress always owns. The access registers take the load reads that the
// central control issues and the write-back halves that this channel takes on its own, and a
// write-back word is corrected on its way from the macro into the read register.
module tone_channel #(
  parameter int CHANNEL = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             tone_bus_write,
  input  logic [8:0]       tone_bus_beat,
  input  logic [1:0]       tone_bus_pair,
  input  logic             tone_bus_half,
  input  logic [127:0]     tone_bus_data,

  input  logic             half,
  input  logic             word_sel,
  input  logic             res_start,
  input  logic             res_odd_tone,

  input  logic [1:0]       load_issue,
  input  logic [1:0][5:0]  load_row,
  input  logic [1:0][1:0]  load_slot,
  output logic [1:0]       load_free,
  output logic [1:0]       load_done,
  output logic [1:0][1:0]  load_done_slot,
  output logic [1:0][31:0] load_done_tone,

  input  logic             wb_valid,
  input  logic [1:0]       wb_mask,
  input  logic [1:0][5:0]  wb_row,
  input  logic [1:0][33:0] wb_corr,
  output logic             wb_take,
  output logic             wb_idle
);

  // part_sel steers every bit of the read path, so each channel keeps its own copy
  logic part_sel;

  always_ff @(posedge clk) begin
    if (res_start) begin
      part_sel <= res_odd_tone;
    end
  end

  // Channel station
  logic         station_take;
  logic         station_valid;
  logic [127:0] station_data;
  logic         station_swap;
  logic         station_half;
  logic [5:0]   station_row;

  assign station_take = tone_bus_write & (tone_bus_pair == 2'(CHANNEL));

  always_ff @(posedge clk) begin
    if (rst) begin
      station_valid <= 1'b0;
    end else begin
      station_valid <= station_take;
    end
  end

  // The station takes every beat and only its valid bit picks the pair's, because a load
  // enable on 137 bits in each channel would cost more area than the outline leaves.
  always_ff @(posedge clk) begin
    station_data <= tone_bus_data;
    station_swap <= tone_bus_beat[2] ^ tone_bus_beat[7];
    station_half <= tone_bus_half;
    station_row  <= tone_bus_beat[8:3];
  end

  // Bank write register. Bank CHANNEL takes word b[2] ^ b[7] of the beat, its partner the other.
  logic             write_valid;
  logic             write_half;
  logic             write_swap;
  logic [5:0]       write_row;
  logic [1:0][63:0] write_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= station_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_half    <= station_half;
    write_swap    <= station_swap;
    write_row     <= station_row;
    write_word[0] <= station_swap ? station_data[127:64] : station_data[63:0];
    write_word[1] <= station_swap ? station_data[63:0] : station_data[127:64];
  end

  // Bank access state
  logic [1:0]       access_valid;
  logic [1:0]       access_write;
  logic [1:0]       access_load;
  logic [1:0][5:0]  access_row;
  logic [1:0][63:0] access_data;
  logic [1:0]       flight_valid;
  logic [1:0]       flight_load;
  logic [1:0][5:0]  flight_row;
  logic [1:0][33:0] flight_info;
  logic [1:0]       read_valid;
  logic [1:0]       read_load;
  logic [1:0][5:0]  read_row;
  logic [1:0][1:0]  read_slot;
  logic [1:0][63:0] read_data;
  logic [1:0]       rmw_lane;
  logic [1:0]       rmw_free;
  logic [1:0]       access_read;
  logic [1:0]       flight_read;
  logic [1:0]       execute;
  logic [1:0]       access_free;
  logic [1:0]       read_waiting;
  logic [1:0]       move_ready;
  logic [1:0]       move;
  logic [1:0]       rmw_issue;
  logic [1:0]       rmw_load;
  logic [1:0][63:0] bank_rdata;
  logic [1:0][63:0] bank_new;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      execute[b]      = access_valid[b] & ~write_valid;
      access_free[b]  = ~access_valid[b] | execute[b];
      read_waiting[b] = read_valid[b] & ~read_load[b];
      access_read[b]  = access_valid[b] & ~access_write[b] & ~access_load[b];
      flight_read[b]  = flight_valid[b] & ~flight_load[b];
      rmw_lane[b]     = wb_valid & wb_mask[b];
      load_free[b]    = ~station_valid & access_free[b];

      // A new read must never reach the read register while the word before it still waits
      // there behind a write that ingress blocks. Ingress is seen one cycle ahead on the station
      // and two cycles ahead on the tone bus (station_take), so a second read in flight is
      // taken only when the pair has no ingress write two cycles on. A read may also go ahead
      // of a waiting word when nothing is in flight, because the word then moves in the next
      // cycle, while the new read executes.
      if (read_waiting[b]) begin
        rmw_free[b] = ~station_valid & access_free[b] & ~flight_valid[b]
                    & ~(access_read[b] & station_take);
      end else begin
        rmw_free[b] = ~station_valid & access_free[b]
                    & ~(access_read[b] & flight_read[b] & station_take);
      end
    end

    wb_take = wb_valid & (~wb_mask[0] | rmw_free[0]) & (~wb_mask[1] | rmw_free[1]);

    for (int b = 0; b < 2; b++) begin
      rmw_issue[b]  = wb_take & wb_mask[b];
      move_ready[b] = read_waiting[b] & access_free[b];
      move[b]       = move_ready[b] & ~rmw_issue[b];
      rmw_load[b]   = rmw_lane[b] & access_free[b];
    end
  end

  // New word of a write-back read, y' = sat16(y - corr) on the resource's tone of the word. A
  // load has no correction, so its word passes unchanged.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [33:0] corr;
      logic [31:0] tone;
      logic [17:0] diff_i;
      logic [17:0] diff_q;
      logic [15:0] new_i;
      logic [15:0] new_q;
      corr   = flight_load[b] ? 34'd0 : flight_info[b];
      tone   = part_sel ? bank_rdata[b][63:32] : bank_rdata[b][31:0];
      diff_i = {{2{tone[15]}}, tone[15:0]} - {corr[16], corr[16:0]};
      diff_q = {{2{tone[31]}}, tone[31:16]} - {corr[33], corr[33:17]};
      new_i  = (diff_i[17:15] == 3'b000 || diff_i[17:15] == 3'b111) ? diff_i[15:0]
             : (diff_i[17] ? 16'h8000 : 16'h7fff);
      new_q  = (diff_q[17:15] == 3'b000 || diff_q[17:15] == 3'b111) ? diff_q[15:0]
             : (diff_q[17] ? 16'h8000 : 16'h7fff);
      bank_new[b] = part_sel ? {new_q, new_i, bank_rdata[b][31:0]}
                             : {bank_rdata[b][63:32], new_q, new_i};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 2'b00;
      access_write <= 2'b00;
      access_load  <= 2'b00;
      flight_valid <= 2'b00;
      flight_load  <= 2'b00;
      read_valid   <= 2'b00;
      read_load    <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (move[b]) begin
          access_valid[b] <= 1'b1;
          access_write[b] <= 1'b1;
          access_load[b]  <= 1'b0;
        end else if (load_issue[b]) begin
          access_valid[b] <= 1'b1;
          access_write[b] <= 1'b0;
          access_load[b]  <= 1'b1;
        end else if (rmw_issue[b]) begin
          access_valid[b] <= 1'b1;
          access_write[b] <= 1'b0;
          access_load[b]  <= 1'b0;
        end else if (execute[b]) begin
          access_valid[b] <= 1'b0;
        end

        flight_valid[b] <= execute[b] & ~access_write[b];
        flight_load[b]  <= access_load[b];

        if (flight_valid[b]) begin
          read_valid[b] <= 1'b1;
          read_load[b]  <= flight_load[b];
        end else if (move[b] || read_load[b]) begin
          read_valid[b] <= 1'b0;
        end
      end
    end
  end

  // The half and word bits of an engine access are the resource's own, so only the row is kept.
  // A load sets the row and its slot in the two low bits alone, which keeps load_issue off the
  // wide enables, and its correction bits are cleared at the macro output instead.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (move[b]) begin
        access_row[b]       <= read_row[b];
        access_data[b][1:0] <= read_data[b][1:0];
      end else if (load_issue[b]) begin
        access_row[b]       <= load_row[b];
        access_data[b][1:0] <= load_slot[b];
      end else if (rmw_load[b]) begin
        access_row[b]       <= wb_row[b];
        access_data[b][1:0] <= wb_corr[b][1:0];
      end

      // The upper word bits follow the waiting word even when a read goes ahead of it, which
      // keeps the take off their enable. A read never writes them.
      if (move[b]) begin
        access_data[b][33:2] <= read_data[b][33:2];
      end else if (rmw_load[b]) begin
        access_data[b][33:2] <= wb_corr[b][33:2];
      end
      if (move_ready[b]) begin
        access_data[b][63:34] <= read_data[b][63:34];
      end

      flight_row[b]  <= access_row[b];
      flight_info[b] <= access_data[b][33:0];

      if (flight_valid[b]) begin
        read_row[b]  <= flight_row[b];
        read_slot[b] <= flight_info[b][1:0];
        read_data[b] <= bank_new[b];
      end
    end
  end

  // Macros, ingress first
  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_256x64 u_sram (
      .rd_out  (bank_rdata[b]),
      .addr_in (write_valid ? {write_half, write_swap ^ 1'(b), write_row}
                            : {half, word_sel, access_row[b]}),
      .we_in   (write_valid | access_write[b]),
      .wd_in   (write_valid ? write_word[b] : access_data[b]),
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .ce_in   (write_valid | access_valid[b])
    );
  end

  // Loads and status toward the central control
  always_comb begin
    wb_idle = 1'b1;
    for (int b = 0; b < 2; b++) begin
      load_done[b]      = read_valid[b] & read_load[b];
      load_done_slot[b] = read_slot[b];
      load_done_tone[b] = part_sel ? read_data[b][63:32] : read_data[b][31:0];
      if ((access_valid[b] && !access_load[b]) || (flight_valid[b] && !flight_load[b])
          || read_waiting[b]) begin
        wb_idle = 1'b0;
      end
    end
  end

endmodule
