// Reference generator. c_init comes from a small sequential multiplier, and both LFSRs of
// the Gold sequence (TS 38.211 section 5.2.1) then advance 32 positions a cycle, first over the
// 1600 + 32*q positions ahead of bit 2*floor(start/s) and then over 17 chunks that a shifter
// aligns to the even offset left over. The 512 bits wait in ref_next and move to ref_active at
// res_start, where they stay while the next reference is generated.
module seq_gen (
  input  logic         clk,
  input  logic         rst,

  input  logic         ref_request,
  input  logic [9:0]   ref_n_id,
  input  logic [7:0]   ref_slot,
  input  logic [3:0]   ref_symbol,
  input  logic [10:0]  ref_first_tone,
  input  logic         ref_stride12,
  output logic         ref_ready,
  output logic         ref_busy,

  input  logic         res_start,
  output logic [511:0] ref_active
);

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    LOAD,
    SKIP,
    GENERATE,
    READY
  } phase_t;

  phase_t      phase;
  logic [6:0]  cycles;

  // c_init = (2^10 * (14*n_s + l + 1) * (2*n_id + 1) + n_id) mod 2^31
  logic [11:0] symbol_count;
  logic [9:0]  n_id;
  logic [10:0] id_factor;
  logic [20:0] product;
  logic [8:0]  dividend;
  logic [8:0]  quotient;
  logic [1:0]  remainder;
  logic [2:0]  partial;
  logic        stride12;
  logic [8:0]  first_beat;
  logic [8:0]  first_symbol;
  logic [4:0]  align;

  // floor(start/12) = floor(floor(start/4) / 3), divided during the first nine multiply cycles
  always_comb begin
    partial      = {remainder, dividend[8]};
    first_symbol = stride12 ? quotient : first_beat;
  end

  always_ff @(posedge clk) begin
    if (ref_request) begin
      symbol_count <= {ref_slot, 4'd0} - {3'd0, ref_slot, 1'b0} + {8'd0, ref_symbol} + 12'd1;
      n_id         <= ref_n_id;
      id_factor    <= {ref_n_id, 1'b1};
      product      <= 21'd0;
      dividend     <= ref_first_tone[10:2];
      quotient     <= 9'd0;
      remainder    <= 2'd0;
      stride12     <= ref_stride12;
      first_beat   <= ref_first_tone[10:2];
    end else if (phase == MULTIPLY) begin
      product   <= {product[19:0], 1'b0} + (id_factor[10] ? {9'd0, symbol_count} : 21'd0);
      id_factor <= {id_factor[9:0], 1'b0};
      if (cycles >= 7'd2) begin
        dividend  <= {dividend[7:0], 1'b0};
        quotient  <= {quotient[7:0], partial >= 3'd3};
        remainder <= (partial >= 3'd3) ? 2'(partial - 3'd3) : partial[1:0];
      end
    end
  end

  // Gold sequence, 32 positions a cycle
  logic [30:0] x1;
  logic [30:0] x2;
  logic [62:0] x1_window;
  logic [62:0] x2_window;
  logic [31:0] chunk;
  logic [31:0] chunk_prev;
  logic [63:0] pair;
  logic [31:0] word;
  logic [511:0] ref_next;

  // x1(n+31) = x1(n+3) + x1(n), x2(n+31) = x2(n+3) + x2(n+2) + x2(n+1) + x2(n)
  function automatic logic [62:0] extend_x1(input logic [30:0] state);
    logic [62:0] x;
    x[30:0] = state;
    for (int k = 31; k < 63; k++) begin
      x[k] = x[k-28] ^ x[k-31];
    end
    return x;
  endfunction

  function automatic logic [62:0] extend_x2(input logic [30:0] state);
    logic [62:0] x;
    x[30:0] = state;
    for (int k = 31; k < 63; k++) begin
      x[k] = x[k-28] ^ x[k-29] ^ x[k-30] ^ x[k-31];
    end
    return x;
  endfunction

  always_comb begin
    x1_window = extend_x1(x1);
    x2_window = extend_x2(x2);
    chunk  = x1_window[31:0] ^ x2_window[31:0];
    pair  = {chunk, chunk_prev} >> align;
    word  = pair[31:0];
  end

  always_ff @(posedge clk) begin
    case (phase)
      LOAD: begin
        x1    <= 31'd1;
        x2    <= {product[20:0], n_id};
        align <= {first_symbol[3:0], 1'b0};
      end
      SKIP, GENERATE: begin
        x1         <= x1_window[62:32];
        x2         <= x2_window[62:32];
        chunk_prev <= chunk;
      end
      default: begin
      end
    endcase

    if (phase == GENERATE && cycles != 7'd16) begin
      ref_next <= {word, ref_next[511:32]};
    end

    if (res_start) begin
      ref_active <= ref_next;
    end
  end

  // Phases
  always_ff @(posedge clk) begin
    if (rst) begin
      phase     <= IDLE;
      cycles    <= 7'd0;
      ref_ready <= 1'b0;
    end else begin
      if (res_start) begin
        ref_ready <= 1'b0;
      end

      if (ref_request) begin
        phase  <= MULTIPLY;
        cycles <= 7'd10;
      end else begin
        case (phase)
          MULTIPLY: begin
            cycles <= cycles - 7'd1;
            if (cycles == 7'd0) begin
              phase <= LOAD;
            end
          end
          LOAD: begin
            phase  <= SKIP;
            cycles <= 7'd49 + {2'd0, first_symbol[8:4]};
          end
          SKIP: begin
            cycles <= cycles - 7'd1;
            if (cycles == 7'd0) begin
              phase  <= GENERATE;
              cycles <= 7'd16;
            end
          end
          GENERATE: begin
            cycles <= cycles - 7'd1;
            if (cycles == 7'd0) begin
              phase     <= READY;
              ref_ready <= 1'b1;
            end
          end
          READY: begin
            if (res_start) begin
              phase <= IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign ref_busy = (phase != IDLE) && (phase != READY);

endmodule
