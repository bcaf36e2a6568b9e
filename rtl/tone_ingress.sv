// Tone input from the front end, and ownership of the two tone-buffer halves.
// A beat taken by the port register at edge 0 passes station A (edge 1), station B (edge 2)
// and the bank write registers (edge 3), and its two words are written into their banks at
// edge 4. The occasion logic looks at the port register and its decision travels beside the
// stations, so a half turns full only once its last beat has landed.
module tone_ingress (
  input  logic         clk,
  input  logic         rst,

  input  logic         tone_valid,
  input  logic [127:0] tone_data,
  input  logic [15:0]  tone_tag,

  input  logic         ingress_enable,
  input  logic [1:0]   half_release,
  output logic [1:0]   half_full,
  output logic [1:0]   half_filling,
  output logic         half_older,
  output logic [5:0]   half_layer,
  output logic [15:0]  half_slot,
  output logic [7:0]   half_symbol,
  output logic         occasion_accepted,
  output logic         occasion_overrun,
  output logic         occasion_frame_error,

  output logic [7:0]   ingress_bank_we,
  output logic [63:0]  ingress_bank_addr,
  output logic [511:0] ingress_bank_data,
  output logic [7:0]   ingress_busy_next
);

  // Port register
  logic         port_valid;
  logic [127:0] port_data;
  logic [15:0]  port_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= tone_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= tone_data;
    port_tag  <= tone_tag;
  end

  // Occasion state
  logic       open;
  logic       open_half;
  logic [8:0] next_beat;
  logic [1:0] owned;
  logic [1:0] full;
  logic       older;

  logic       start_beat;
  logic       data_beat;
  logic       abandon;
  logic [1:0] free_half;
  logic       take;
  logic       take_half;
  logic       overrun;
  logic       write_beat;
  logic [8:0] write_row;
  logic       write_half;
  logic       write_last;

  always_comb begin
    start_beat = port_valid & port_tag[15] & ingress_enable;
    data_beat  = port_valid & ~port_tag[15] & open;
    abandon    = start_beat & open;
    free_half  = ~owned | half_release;
    if (abandon) begin
      free_half[open_half] = 1'b1;
    end
    take       = start_beat & (|free_half);
    take_half  = ~free_half[0];
    overrun    = start_beat & ~(|free_half);
    write_beat = take | data_beat;
    write_row  = take ? 9'd0 : next_beat;
    write_half = take ? take_half : open_half;
    write_last = data_beat & (next_beat == 9'd511);
  end

  // Control beside the stations
  logic       a_write;
  logic [8:0] a_beat;
  logic       a_half;
  logic       a_last;
  logic [7:0] b_mask;
  logic       b_swap;
  logic       b_half;
  logic [5:0] b_row;
  logic       b_last;
  logic       bank_last;
  logic       bank_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      open                 <= 1'b0;
      open_half            <= 1'b0;
      next_beat            <= 9'd0;
      owned                <= 2'b00;
      full                 <= 2'b00;
      older                <= 1'b0;
      occasion_accepted    <= 1'b0;
      occasion_overrun     <= 1'b0;
      occasion_frame_error <= 1'b0;
    end else begin
      occasion_accepted    <= take;
      occasion_overrun     <= overrun;
      occasion_frame_error <= abandon;

      for (int h = 0; h < 2; h++) begin
        if (half_release[h]) begin
          owned[h] <= 1'b0;
          full[h]  <= 1'b0;
        end
      end

      if (abandon) begin
        owned[open_half] <= 1'b0;
      end

      if (take) begin
        owned[take_half] <= 1'b1;
        open             <= 1'b1;
        open_half        <= take_half;
        next_beat        <= 9'd1;
      end else if (data_beat) begin
        next_beat <= next_beat + 9'd1;
        if (write_last) begin
          open <= 1'b0;
        end
      end

      // A half is full from the edge at which its beat 511 is written
      if (bank_last) begin
        full[bank_half] <= 1'b1;
      end

      // Older half, kept on the half still full after a release
      if (bank_last && !(full[!bank_half] && !half_release[!bank_half])) begin
        older <= bank_half;
      end else if (half_release[older] && full[!older]) begin
        older <= !older;
      end
    end
  end

  // Written per half, because Yosys's SystemVerilog reader put a part-select based
  // on the one-bit half number at the wrong offset
  always_ff @(posedge clk) begin
    if (take && !take_half) begin
      half_layer[2:0]  <= port_tag[14:12];
      half_slot[7:0]   <= port_tag[11:4];
      half_symbol[3:0] <= port_tag[3:0];
    end
    if (take && take_half) begin
      half_layer[5:3]  <= port_tag[14:12];
      half_slot[15:8]  <= port_tag[11:4];
      half_symbol[7:4] <= port_tag[3:0];
    end
  end

  assign half_full    = full;
  assign half_filling = owned & ~full;
  assign half_older   = older;

  // Station A
  logic [127:0] station_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_write <= 1'b0;
      a_last  <= 1'b0;
    end else begin
      a_write <= write_beat;
      a_last  <= write_last;
    end
  end

  always_ff @(posedge clk) begin
    station_a <= port_data;
    a_beat    <= write_row;
    a_half    <= write_half;
  end

  // Station B
  logic [127:0] station_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_mask <= 8'h00;
      b_last <= 1'b0;
    end else begin
      b_mask <= a_write ? (8'h11 << a_beat[1:0]) : 8'h00;
      b_last <= a_last;
    end
  end

  always_ff @(posedge clk) begin
    station_b <= station_a;
    b_swap    <= a_beat[2] ^ a_beat[7];
    b_half    <= a_half;
    b_row     <= a_beat[8:3];
  end

  assign ingress_busy_next = b_mask;

  // Bank write registers. Bank X takes word X[2] ^ b[2] ^ b[7] of the beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      ingress_bank_we <= 8'h00;
      bank_last       <= 1'b0;
    end else begin
      ingress_bank_we <= b_mask;
      bank_last       <= b_last;
    end
  end

  always_ff @(posedge clk) begin
    bank_half <= b_half;
    for (int x = 0; x < 8; x++) begin
      ingress_bank_addr[8*x +: 8]  <= {b_half, x[2] ^ b_swap, b_row};
      ingress_bank_data[64*x +: 64] <= (x[2] ^ b_swap) ? station_b[127:64] : station_b[63:0];
    end
  end

endmodule
