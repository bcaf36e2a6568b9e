// Tone input from the front end, and ownership of the two tone-buffer halves.
// A beat taken by the port register at edge 0 leaves station A at edge 1 on the tone bus, which
// runs to the channel stations of the tone buffer, and its two words are written into their banks
// at edge 4. The occasion logic looks at the port register, and its last-beat flag follows the
// beat through a short pipeline here, so a half turns full only once its last beat has landed.
// Written beats go to the bank pairs in turn from a free-running count, and each half keeps the
// count at its start beat as its rotation, so a pair never sees two writes within four cycles.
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
  output logic         accepted_half,
  output logic         occasion_overrun,
  output logic         occasion_frame_error,
  output logic [3:0]   half_rotation,

  output logic         tone_bus_write,
  output logic [8:0]   tone_bus_beat,
  output logic [1:0]   tone_bus_pair,
  output logic         tone_bus_half,
  output logic [127:0] tone_bus_data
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
    abandon    = port_valid & port_tag[15] & open;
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

  // Station A control and last beat
  logic       a_write;
  logic [8:0] a_beat;
  logic [1:0] a_pair;
  logic       a_half;
  logic       a_last;
  logic       b_half;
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

      // A start beat abandons the open occasion also while the enable is clear. It then
      // opens nothing, so the beats after it are ignored.
      if (abandon) begin
        owned[open_half] <= 1'b0;
        open             <= 1'b0;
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

  // Pair rotation. The count also steps on the written beats of an occasion that is later
  // abandoned, because those beats still reach the banks.
  logic [1:0] write_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_phase <= 2'd0;
    end else if (write_beat) begin
      write_phase <= write_phase + 2'd1;
    end
  end

  // Half taken, beside occasion_accepted
  always_ff @(posedge clk) begin
    accepted_half <= take_half;
  end

  // Written per half, because Yosys's SystemVerilog reader put a part-select based
  // on the one-bit half number at the wrong offset
  always_ff @(posedge clk) begin
    if (take && !take_half) begin
      half_layer[2:0]    <= port_tag[14:12];
      half_slot[7:0]     <= port_tag[11:4];
      half_symbol[3:0]   <= port_tag[3:0];
      half_rotation[1:0] <= write_phase;
    end
    if (take && take_half) begin
      half_layer[5:3]    <= port_tag[14:12];
      half_slot[15:8]    <= port_tag[11:4];
      half_symbol[7:4]   <= port_tag[3:0];
      half_rotation[3:2] <= write_phase;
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
    a_pair    <= write_phase;
    a_half    <= write_half;
  end

  assign tone_bus_write = a_write;
  assign tone_bus_beat  = a_beat;
  assign tone_bus_pair  = a_pair;
  assign tone_bus_half  = a_half;
  assign tone_bus_data  = station_a;

  // Last beat, in step with the channel stations and the bank write registers
  always_ff @(posedge clk) begin
    if (rst) begin
      b_last    <= 1'b0;
      bank_last <= 1'b0;
    end else begin
      b_last    <= a_last;
      bank_last <= b_last;
    end
  end

  always_ff @(posedge clk) begin
    b_half    <= a_half;
    bank_half <= b_half;
  end

endmodule
