// Layer-3 filter. Each result goes through a small serial datapath: both sums
// are normalized to find their leading one, converted to dB, and filtered with
// a shift-and-add multiply by the coefficient. Results arrive at least 576
// cycles apart, so the 80 cycles or less that one result takes are hidden.
// The history SRAM also serves the sequencer's scan and register reads.
module l3_filter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        result_valid,
  input  logic [55:0] result_rsrp,
  input  logic [49:0] result_floor,
  input  logic [15:0] result_tag,
  input  logic [3:0]  filter_k_rsrp,
  input  logic [3:0]  filter_k_sinr,

  input  logic        scan_read,
  input  logic [6:0]  scan_index,
  output logic [23:0] scan_rsrp,
  output logic        scan_history_valid,

  input  logic        hist_read,
  input  logic [6:0]  hist_index,
  output logic        hist_read_done,
  output logic [63:0] hist_data,
  output logic        hist_valid,
  output logic        hist_busy,

  input  logic        map_write,
  input  logic [6:0]  map_write_index,
  input  logic        entry_copy,
  input  logic [6:0]  entry_copy_index,

  output logic        report_push,
  output logic [63:0] report_word,
  output logic        filter_busy
);

  localparam int ENTRIES = 96;

  // lut[f] = round(256 * log2(1 + f/256)). The mantissa is squared in Q2.48
  // and twelve bits of the logarithm are kept, which rounds all 256 entries
  // exactly.
  function automatic logic [2047:0] build_log_table();
    logic [2047:0] table_bits;
    logic [127:0]  x;
    logic [11:0]   bits;
    for (int f = 0; f < 256; f++) begin
      x    = 128'(256 + f) << 40;
      bits = 12'd0;
      for (int i = 0; i < 12; i++) begin
        x    = (x * x) >> 48;
        bits = {bits[10:0], 1'b0};
        if (x >= (128'd2 << 48)) begin
          bits[0] = 1'b1;
          x       = x >> 1;
        end
      end
      table_bits[8*f +: 8] = 8'((13'(bits) + 13'd8) >> 4);
    end
    return table_bits;
  endfunction

  localparam logic [2047:0] LOG_TABLE = build_log_table();

  // a = c[code & 3] / 2^15 before the shift by code >> 2
  localparam logic [15:0] COEF_0 = 16'd32768;
  localparam logic [15:0] COEF_1 = 16'd27554;
  localparam logic [15:0] COEF_2 = 16'd23170;
  localparam logic [15:0] COEF_3 = 16'd19484;

  // Codes 12 and 14 carry k = 17 and 19. Both c[1] and c[3] are even, so
  // c / 2 with the shift of codes 12 to 15 gives exactly the shift by 4 more.
  localparam logic [15:0] COEF_17 = 16'd13777;
  localparam logic [15:0] COEF_19 = 16'd9742;

  function automatic logic signed [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'sh7fff;
    else if (value < -18'sd32768)
      return 16'sh8000;
    else
      return value[15:0];
  endfunction

  // db(L) = (L * 771 + 128) >>> 8, with 771 = 512 + 256 + 2 + 1
  function automatic logic signed [25:0] db_scaled(input logic signed [15:0] log_q8);
    logic signed [25:0] wide;
    wide = 26'(log_q8);
    return (wide <<< 9) + (wide <<< 8) + (wide <<< 1) + wide + 26'sd128;
  endfunction

  typedef enum logic [3:0] {
    F_IDLE,
    F_READ,
    F_LOG,
    F_DB_RSRP,
    F_DB_SINR,
    F_DB_DONE,
    F_PREP,
    F_MUL,
    F_ROUND,
    F_ADD,
    F_WRITE
  } state_t;

  state_t state;

  logic [55:0] linear_rsrp;
  logic [49:0] noise_floor;
  logic [15:0] tag;
  logic [6:0]  index;

  logic        history_pending;
  logic [23:0] old_rsrp;
  logic [23:0] old_sinr;

  logic        log_pass;
  logic [55:0] norm;
  logic [5:0]  shift_count;
  logic [13:0] log_rsrp;
  logic [13:0] log_floor;
  logic [13:0] log_result;
  logic [7:0]  mantissa;

  logic signed [15:0] db_operand;
  logic signed [25:0] db_sum;
  logic signed [15:0] db_result;
  logic signed [15:0] now_rsrp;
  logic signed [15:0] now_sinr;

  logic               mul_pass;
  logic [3:0]         filter_k;
  logic [3:0]         mul_bit;
  logic [15:0]        coefficient;
  logic signed [24:0] mul_operand;
  logic signed [40:0] accumulator;
  logic signed [23:0] shifted;
  logic               round_bit;
  logic signed [23:0] step;
  logic               step_carry;
  logic signed [23:0] new_rsrp;
  logic signed [23:0] new_sinr;

  logic [ENTRIES-1:0] valid_bits;
  logic [ENTRIES-1:0] stale_bits;
  logic [127:0]       valid_padded;
  logic [127:0]       stale_padded;

  logic               missed;
  logic               write_hit;
  logic               first;
  logic               commit;
  logic signed [23:0] out_rsrp;
  logic signed [23:0] out_sinr;
  logic signed [15:0] report_rsrp;
  logic signed [15:0] report_sinr;

  logic        sram_ce;
  logic        sram_we;
  logic [6:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;
  logic        fsm_access;
  logic        scan_access;
  logic        hist_access;
  logic        hist_issued;
  logic        hist_valid_read;

  assign index       = tag[15:9];
  assign filter_busy = (state != F_IDLE);

  // Normalized operand to log2 in Q.8
  assign mantissa   = norm[54:47];
  assign log_result = (norm == 56'd0) ? 14'd0 : {6'd55 - shift_count, LOG_TABLE[8*mantissa +: 8]};

  always_comb begin
    case (filter_k)
      4'd12: coefficient = COEF_17;
      4'd14: coefficient = COEF_19;
      default: begin
        case (filter_k[1:0])
          2'd0: coefficient = COEF_0;
          2'd1: coefficient = COEF_1;
          2'd2: coefficient = COEF_2;
          default: coefficient = COEF_3;
        endcase
      end
    endcase
  end

  assign db_result = sat16(18'(db_sum >>> 8));

  // rnd(product, n) with n = 15 + (code >> 2), taken as (product >>> n) plus bit n-1
  always_comb begin
    case (filter_k[3:2])
      2'd0: begin
        shifted   = accumulator[38:15];
        round_bit = accumulator[14];
      end
      2'd1: begin
        shifted   = accumulator[39:16];
        round_bit = accumulator[15];
      end
      2'd2: begin
        shifted   = accumulator[40:17];
        round_bit = accumulator[16];
      end
      default: begin
        shifted   = {accumulator[40], accumulator[40:18]};
        round_bit = accumulator[17];
      end
    endcase
  end

  // Final decision on the entry. A map write since the entry was copied, or
  // in this very cycle, keeps the history untouched and restarts the filter.
  // A missed detection (no surviving tap) reports but leaves the filter alone.
  assign missed      = (linear_rsrp == 56'd0);
  assign valid_padded = {32'd0, valid_bits};
  assign stale_padded = {32'd0, stale_bits};
  assign write_hit    = map_write && (map_write_index == index);
  assign first        = !valid_padded[index] || write_hit;
  assign commit       = !stale_padded[index] && !write_hit && !missed;
  assign out_rsrp    = first ? {now_rsrp, 8'b0} : new_rsrp;
  assign out_sinr    = first ? {now_sinr, 8'b0} : new_sinr;
  assign report_rsrp = first ? now_rsrp : sat16(18'((25'(new_rsrp) + 25'sd128) >>> 8));
  assign report_sinr = first ? now_sinr : sat16(18'((25'(new_sinr) + 25'sd128) >>> 8));

  // Filter sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= F_IDLE;
      report_push <= 1'b0;
    end else begin
      report_push <= 1'b0;

      case (state)
        F_IDLE: begin
          if (result_valid)
            state <= F_READ;
        end

        F_READ: begin
          state <= F_LOG;
        end

        F_LOG: begin
          if (norm[55] || norm == 56'd0) begin
            if (log_pass)
              state <= F_DB_RSRP;
          end
        end

        F_DB_RSRP: begin
          state <= F_DB_SINR;
        end

        F_DB_SINR: begin
          state <= F_DB_DONE;
        end

        F_DB_DONE: begin
          state <= F_PREP;
        end

        F_PREP: begin
          state <= F_MUL;
        end

        F_MUL: begin
          if (mul_bit == 4'd0)
            state <= F_ROUND;
        end

        F_ROUND: begin
          state <= F_ADD;
        end

        F_ADD: begin
          if (mul_pass)
            state <= F_WRITE;
          else
            state <= F_PREP;
        end

        F_WRITE: begin
          report_push <= 1'b1;
          state       <= F_IDLE;
        end

        default: begin
          state <= F_IDLE;
        end
      endcase
    end
  end

  // Datapath
  always_ff @(posedge clk) begin
    case (state)
      F_IDLE: begin
        if (result_valid) begin
          linear_rsrp <= result_rsrp;
          noise_floor <= result_floor;
          tag         <= result_tag;
        end
      end

      F_READ: begin
        norm            <= linear_rsrp;
        shift_count     <= 6'd0;
        log_pass        <= 1'b0;
        mul_pass        <= 1'b0;
        history_pending <= 1'b1;
      end

      F_LOG: begin
        history_pending <= 1'b0;
        if (history_pending) begin
          old_rsrp <= sram_rdata[23:0];
          old_sinr <= sram_rdata[47:24];
        end

        if (norm[55] || norm == 56'd0) begin
          if (log_pass) begin
            log_floor  <= log_result;
            db_operand <= 16'(log_rsrp);
          end else begin
            log_rsrp    <= log_result;
            norm        <= {6'd0, noise_floor};
            shift_count <= 6'd0;
            log_pass    <= 1'b1;
          end
        end else if (norm[55:48] == 8'd0) begin
          norm        <= norm << 8;
          shift_count <= shift_count + 6'd8;
        end else begin
          norm        <= norm << 1;
          shift_count <= shift_count + 6'd1;
        end
      end

      // 2048 is log2(256) in Q.8, the tap floor being 1/256 of the noise per tone
      F_DB_RSRP: begin
        db_sum     <= db_scaled(db_operand);
        db_operand <= 16'(log_rsrp) - 16'(log_floor) - 16'sd2048;
      end

      F_DB_SINR: begin
        now_rsrp <= missed ? 16'sh8000 : db_result;
        db_sum   <= db_scaled(db_operand);
      end

      F_DB_DONE: begin
        now_sinr <= missed ? 16'sh8000 : db_result;
      end

      // Code of this pass, so the coefficient and rounding selects start at a flop
      F_PREP: begin
        filter_k <= mul_pass ? filter_k_sinr : filter_k_rsrp;
        if (mul_pass)
          mul_operand <= 25'(signed'({now_sinr, 8'b0})) - 25'(signed'(old_sinr));
        else
          mul_operand <= 25'(signed'({now_rsrp, 8'b0})) - 25'(signed'(old_rsrp));
        accumulator <= 41'sd0;
        mul_bit     <= 4'd15;
      end

      F_MUL: begin
        if (coefficient[mul_bit])
          accumulator <= (accumulator <<< 1) + 41'(mul_operand);
        else
          accumulator <= accumulator <<< 1;
        mul_bit <= mul_bit - 4'd1;
      end

      F_ROUND: begin
        step       <= missed ? 24'sd0 : shifted;
        step_carry <= !missed && round_bit;
      end

      F_ADD: begin
        if (mul_pass)
          new_sinr <= signed'(old_sinr) + step + 24'(step_carry);
        else
          new_rsrp <= signed'(old_rsrp) + step + 24'(step_carry);
        mul_pass <= 1'b1;
      end

      F_WRITE: begin
        report_word <= {index, tag[8:6], tag[5], first, tag[4:1], report_sinr, report_rsrp, now_rsrp};
      end

      default: begin
      end
    endcase
  end

  // Valid bits and writes since the copy
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_bits <= '0;
      stale_bits <= '0;
    end else begin
      if (entry_copy && entry_copy_index < 7'(ENTRIES))
        stale_bits[entry_copy_index] <= 1'b0;

      if (map_write && map_write_index < 7'(ENTRIES)) begin
        valid_bits[map_write_index] <= 1'b0;
        stale_bits[map_write_index] <= 1'b1;
      end

      if (state == F_WRITE && commit)
        valid_bits[index] <= 1'b1;
    end
  end

  // History SRAM port, filter first, then the scan, then register reads
  assign fsm_access  = (state == F_READ) || (state == F_WRITE && commit);
  assign scan_access = scan_read && !fsm_access;
  assign hist_access = hist_read && !hist_issued && !hist_read_done && !fsm_access && !scan_read;

  assign sram_ce    = fsm_access || scan_access || hist_access;
  assign sram_we    = (state == F_WRITE) && commit;
  assign sram_wdata = {16'b0, out_sinr, out_rsrp};

  always_comb begin
    if (fsm_access)
      sram_addr = index;
    else if (scan_read)
      sram_addr = scan_index;
    else
      sram_addr = hist_index;
  end

  sram_128x64 u_history (
    .rd_out  (sram_rdata),
    .addr_in (sram_addr),
    .we_in   (sram_we),
    .wd_in   (sram_wdata),
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce_in   (sram_ce)
  );

  assign scan_rsrp = sram_rdata[23:0];

  always_ff @(posedge clk) begin
    if (scan_access)
      scan_history_valid <= valid_padded[scan_index];
    if (hist_access)
      hist_valid_read <= valid_padded[hist_index];
    if (hist_issued) begin
      hist_data  <= sram_rdata;
      hist_valid <= hist_valid_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hist_issued    <= 1'b0;
      hist_read_done <= 1'b0;
    end else begin
      hist_issued    <= hist_access;
      hist_read_done <= hist_issued;
    end
  end

  // A register reset can drop hist_read with the read still in these flops.
  // The filter gate stays open until they are clear, so the next read starts
  // from an empty pipeline.
  assign hist_busy = hist_issued | hist_read_done;

endmodule
