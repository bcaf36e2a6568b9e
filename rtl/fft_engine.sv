// In-place 256-point transform of one resource in four working-buffer banks: load, forward DIF, then a
// threshold pass, a capture pass, or the fused inverse stages 0 and 1 followed by inverse stages 2 to 7,
// whose last stage streams to the canceller. Every cycle issues one slot into a fixed pipeline (address 0,
// data 1, operands 2, products 3 and 4, sums 5, write register 6, written 7). At two lanes a slot runs two
// butterflies or four taps. At one lane it runs one butterfly, and the four-tap slots of the threshold and
// fused passes go out every second cycle. A load group rides along in a threshold or empty slot, and a
// refused inverse beat freezes the pipeline for that cycle.
module fft_engine #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         res_start,
  input  logic [7:0]   res_delay,
  input  logic [5:0]   res_guard,
  input  logic [2:0]   res_threshold,
  input  logic         res_cancel,
  input  logic         res_capture,
  input  logic [15:0]  res_tag,
  output logic         fft_load_ready,

  input  logic         load_valid,
  input  logic [143:0] load_data,

  output logic         result_valid,
  output logic [55:0]  result_rsrp,
  output logic [49:0]  result_floor,
  output logic [15:0]  result_tag,

  output logic         inverse_valid,
  input  logic         inverse_ready,
  output logic [7:0]   inverse_index,
  output logic [191:0] inverse_data,

  output logic         capture_valid,
  output logic [7:0]   capture_tap,
  output logic [47:0]  capture_data
);

  if (LANES != 1 && LANES != 2) begin : g_lanes_check
    $error("fft_engine is built for LANES = 1 or 2 only");
  end

  localparam logic [2:0] PHASE_IDLE      = 3'd0;
  localparam logic [2:0] PHASE_FORWARD   = 3'd1;
  localparam logic [2:0] PHASE_THRESHOLD = 3'd2;
  localparam logic [2:0] PHASE_CAPTURE   = 3'd3;
  localparam logic [2:0] PHASE_FUSED     = 3'd4;
  localparam logic [2:0] PHASE_INVERSE   = 3'd5;

  // Issue cycles of a stage or pass (the capture pass takes 256). At one lane the slot count of a
  // four-tap pass is twice the slot number, and the odd counts are empty cycles.
  localparam int SLOTS = LANES == 1 ? 128 : 64;
  localparam int STAGE_BITS = $clog2(SLOTS);

  typedef struct packed {
    logic [2:0] phase;
    logic [2:0] stage;
    logic [7:0] count;
    logic [1:0] select_b;
    logic [1:0] candidate;
  } slot_t;

  typedef struct packed {
    logic signed [23:0] im;
    logic signed [23:0] re;
  } sample_t;

  typedef struct packed {
    logic signed [24:0] im;
    logic signed [24:0] re;
  } wide_t;

  // Three real products make one complex product (k1 = c (a + b), k2 = a (d - c), k3 = b (c + d)), which
  // is exact in integers. A square needs two of them. The one lane has a fourth product, so that a
  // four-tap slot squares both of its signal taps.
  localparam int PRODUCTS = LANES == 1 ? 4 : 3;

  // Twiddle table

  typedef logic [22:0] table_t [0:63];

  function automatic int scaled_cosine(input int k);
    real x;
    real term;
    real sum;
    x = 3.14159265358979323846 * k / 128.0;
    term = 1.0;
    sum = 1.0;
    for (int n = 1; n <= 14; n++) begin
      term = -term * x * x / ((2 * n - 1) * (2 * n));
      sum = sum + term;
    end
    return int'(sum * 4194304.0);
  endfunction

  function automatic table_t cosine_table(input bit sine);
    table_t entries;
    for (int k = 0; k < 64; k++) begin
      entries[k] = 23'(scaled_cosine(sine ? 64 - k : k));
    end
    return entries;
  endfunction

  localparam table_t COSINE = cosine_table(1'b0);
  localparam table_t SINE = cosine_table(1'b1);

  // Address orders and bank map

  function automatic logic four_taps(input logic [2:0] slot_phase);
    return slot_phase == PHASE_THRESHOLD || slot_phase == PHASE_FUSED;
  endfunction

  // Slot number of a threshold or fused slot
  function automatic logic [7:0] pass_slot(input logic [7:0] count);
    return LANES == 1 ? 8'(count[6:1]) : 8'(count[5:0]);
  endfunction

  function automatic logic [7:0] insert_half(input logic [6:0] n, input logic [2:0] position, input logic half);
    case (position)
      3'd0: return {n, half};
      3'd1: return {n[6:1], half, n[0]};
      3'd2: return {n[6:2], half, n[1:0]};
      3'd3: return {n[6:3], half, n[2:0]};
      3'd4: return {n[6:4], half, n[3:0]};
      3'd5: return {n[6:5], half, n[4:0]};
      3'd6: return {n[6], half, n[5:0]};
      default: return {half, n};
    endcase
  endfunction

  function automatic logic [7:0] slot_address(
    input logic [2:0] phase,
    input logic [2:0] stage,
    input logic [7:0] count,
    input logic       lane,
    input logic       half
  );
    logic [5:0] n;
    n = count[5:0];
    slot_address = {n, lane, half};
    case (phase)
      PHASE_FORWARD: begin
        if (LANES == 1) begin
          slot_address = insert_half(count[6:0], 3'd7 - stage, half);
        end else begin
          case (stage)
            3'd0: slot_address = {half, lane, n};
            3'd1: slot_address = {n[5], half, lane, n[4:0]};
            3'd2: slot_address = {n[5:4], half, lane, n[3:0]};
            3'd3: slot_address = {n[5:3], half, lane, n[2:0]};
            3'd4: slot_address = {n[5:2], half, lane, n[1:0]};
            3'd5: slot_address = {n[5:1], half, lane, n[0]};
            3'd6: slot_address = {n, half, lane};
            default: slot_address = {n, lane, half};
          endcase
        end
      end
      PHASE_INVERSE: begin
        if (LANES == 1) begin
          slot_address = insert_half(count[6:0], stage, half);
        end else begin
          case (stage)
            3'd2: slot_address = {n[5:2], lane, half, n[1:0]};
            3'd3: slot_address = {n[5:3], lane, half, n[2:0]};
            3'd4: slot_address = {n[5:4], lane, half, n[3:0]};
            3'd5: slot_address = {n[5], lane, half, n[4:0]};
            3'd6: slot_address = {lane, half, n};
            default: slot_address = {half, n, lane};
          endcase
        end
      end
      PHASE_CAPTURE: begin
        for (int i = 0; i < 8; i++) begin
          slot_address[i] = count[7 - i];
        end
      end
      default: slot_address = LANES == 1 ? {count[6:1], lane, half} : {n, lane, half};
    endcase
  endfunction

  function automatic logic [1:0] bank_of(input logic [7:0] address);
    return address[1:0] ^ address[3:2] ^ address[5:4] ^ address[7:6];
  endfunction

  function automatic logic [63:0] memory_word(input sample_t value);
    return {{8{value.im[23]}}, value.im, {8{value.re[23]}}, value.re};
  endfunction

  function automatic sample_t sample_of(input logic [63:0] word);
    return {word[55:32], word[23:0]};
  endfunction

  function automatic logic signed [23:0] saturate(input logic signed [25:0] value);
    if (value > 26'sd8388607) begin
      return 24'sd8388607;
    end
    if (value < -26'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  logic [6:0]  valid;
  slot_t [6:0] slot;
  logic        stall;

  // Descriptors: one for the load in progress, one for the resource in the transform

  logic [7:0]  next_delay;
  logic [5:0]  next_guard;
  logic [2:0]  next_threshold;
  logic        next_cancel;
  logic        next_capture;
  logic [15:0] next_tag;
  logic [7:0]  delay;
  logic [5:0]  guard;
  logic        cancel;
  logic        capture;

  always_ff @(posedge clk) begin
    if (res_start) begin
      next_delay <= res_delay;
      next_guard <= res_guard;
      next_threshold <= res_threshold;
      next_cancel <= res_cancel;
      next_capture <= res_capture;
      next_tag <= res_tag;
    end
  end

  // Load input. The next load starts so that a group that ingress holds back by up to LOAD_LEAD cycles
  // still meets its own threshold slot, and groups wait in a queue at the load input. They are written
  // one a slot, never before the slot that reads their rows. At two lanes the load starts LOAD_LEAD
  // cycles before the threshold pass and the queue holds LOAD_LEAD + 1 groups. At one lane the groups
  // are due two cycles apart, and a group is due at most LOAD_LEAD + 1 cycles after it can arrive.
  localparam int LOAD_LEAD = 3;
  localparam int QUEUE_DEPTH = LANES == 1 ? (LOAD_LEAD + 2) / 2 : LOAD_LEAD + 1;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int FILL_BITS = $clog2(QUEUE_DEPTH + 1);

  // At two lanes lead_count counts the cycles that the first group of an idle engine has waited. At one
  // lane it counts the cycles since res_start, and group g is due 12 + 2g cycles after res_start, which
  // behind a threshold pass is its own threshold slot. Group 0 can arrive 8 cycles after res_start.
  localparam int LOAD_LATENCY = 8;
  localparam int LEAD_BITS = LANES == 1 ? 8 : 2;
  localparam int LEAD_LIMIT = LANES == 1 ? 255 : LOAD_LEAD;

  logic [5:0]    load_count;
  logic          load_pending;
  logic          load_last;
  logic          loaded;
  logic          load_done;
  logic          hold_valid;
  logic [5:0]    hold_group;
  logic [143:0]  hold_data;
  sample_t [3:0] hold_sample;
  logic          slot_free;
  logic          threshold_slot;

  logic [QUEUE_DEPTH-1:0][143:0] queue_data;
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [FILL_BITS-1:0]  queue_count;
  logic [LEAD_BITS-1:0]  lead_count;
  logic                  lead_done;

  always_ff @(posedge clk) begin
    if (load_valid) begin
      queue_data[queue_tail] <= load_data;
    end
  end

  assign hold_data = queue_data[queue_head];
  assign hold_group = load_count;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      hold_sample[i].re = {{2{hold_data[36 * i + 17]}}, hold_data[36 * i +: 18], 4'b0000};
      hold_sample[i].im = {{2{hold_data[36 * i + 35]}}, hold_data[36 * i + 18 +: 18], 4'b0000};
    end
  end

  // A group written in this cycle joins the slot in slot[1]. Behind a threshold pass it takes threshold
  // slots, and at one lane also an empty cycle once it is due, which lets a late group catch up. On an
  // idle engine the first group waits out the lead, so that the later groups reach the head in time and
  // the 64 writes run without a gap (at one lane, without a gap in the schedule).
  assign threshold_slot = valid[1] && slot[1].phase == PHASE_THRESHOLD;
  assign slot_free = !valid[1] || threshold_slot;
  assign lead_done = lead_count == LEAD_BITS'(LEAD_LIMIT);

  if (LANES == 1) begin : g_load_schedule
    assign hold_valid = queue_count != '0 && slot_free &&
                        (threshold_slot || lead_count >= LEAD_BITS'(LOAD_LATENCY + LOAD_LEAD) + {load_count, 1'b0});
  end else begin : g_load_lead
    assign hold_valid = queue_count != '0 && slot_free && (threshold_slot || load_count != 6'd0 || lead_done);
  end

  // At two lanes the forward pass may start one slot before the last group is written, because that
  // group joins the slot before the first forward slot. load_pending keeps that last write from counting
  // twice. At one lane the last group rides in the last threshold slot, before the pass's empty cycle.
  assign load_last = hold_valid && (load_count == 6'd63 ||
                                    LANES == 2 && load_count == 6'd62 && queue_count == FILL_BITS'(2));
  assign load_done = load_pending && (loaded || load_last);

  load_meets_free_slot: assert property (@(posedge clk) disable iff (rst) hold_valid |-> !stall &&
    (!valid[1] || threshold_slot) && (slot[1].phase != PHASE_THRESHOLD || pass_slot(slot[1].count) >= 8'(load_count)));
  load_queue_room: assert property (@(posedge clk) disable iff (rst) load_valid |->
    queue_count != FILL_BITS'(QUEUE_DEPTH) || hold_valid);

  // Issue

  logic [2:0] phase;
  logic [2:0] stage;
  logic [7:0] count;
  logic       start_forward;
  logic       issue_step;
  logic       issue_valid;
  logic       issue_last;
  slot_t      issue;
  logic [3:0][7:0] issue_address;
  logic [3:0][1:0] issue_bank;
  logic [LANES-1:0][6:0] issue_twiddle;
  logic [3:0] issue_reads;
  logic [1:0][6:0] issue_tap;

  assign start_forward = phase == PHASE_IDLE && load_done;
  assign issue_step = phase != PHASE_IDLE || start_forward;
  assign issue_valid = issue_step && !(LANES == 1 && four_taps(issue.phase) && issue.count[0]);

  always_comb begin
    // While idle the stage and count stay at 0, so the first forward slot is presented without waiting
    // for the last load group to arrive
    issue = '0;
    issue.phase = phase == PHASE_IDLE ? PHASE_FORWARD : phase;
    issue.stage = stage;
    issue.count = count;
    issue_last = issue.phase == PHASE_CAPTURE ? issue.count == 8'd255 :
                                                issue.count[STAGE_BITS-1:0] == STAGE_BITS'(SLOTS - 1);

    for (int s = 0; s < 4; s++) begin
      issue_address[s] = slot_address(issue.phase, issue.stage, issue.count, s[1], s[0]);
      issue_bank[s] = bank_of(issue_address[s]);
    end
    if (issue.phase == PHASE_CAPTURE) begin
      issue_reads = 4'b0001;
    end else if (LANES == 2 || four_taps(issue.phase)) begin
      issue_reads = 4'b1111;
    end else begin
      issue_reads = 4'b0011;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (issue.phase == PHASE_INVERSE) begin
        issue_twiddle[lane] = 7'(issue_address[2 * lane] << (3'd7 - issue.stage));
      end else begin
        issue_twiddle[lane] = 7'(issue_address[2 * lane] << issue.stage);
      end
    end

    // Tap of the even word of each lane in the last forward stage and the threshold-order passes. At one
    // lane the last forward stage counts n (tap bitrev7(n)), and a four-tap slot counts 2m.
    for (int lane = 0; lane < 2; lane++) begin
      if (LANES == 1) begin
        issue_tap[lane] = {lane[0] | issue.count[0], issue.count[1], issue.count[2], issue.count[3],
                           issue.count[4], issue.count[5], issue.count[6]};
      end else begin
        issue_tap[lane] = {lane[0], issue.count[0], issue.count[1], issue.count[2], issue.count[3],
                           issue.count[4], issue.count[5]};
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (issue.phase == PHASE_FORWARD) begin
        // the noise-window tap of the butterfly: tap t (word p) or tap t + 128 (word p + 1)
        issue.select_b[lane] = {1'b0, issue_tap[lane]} < 8'd128 - {2'b00, guard};
      end else begin
        // at most one of taps t and t + 128 is a signal tap, because D + G <= 128
        issue.select_b[lane] = {1'b0, issue_tap[lane]} >= 8'd128 - {2'b00, guard};
        issue.candidate[lane] = {1'b0, issue_tap[lane]} < delay || issue.select_b[lane];
      end
    end
    if (issue.phase == PHASE_CAPTURE) begin
      issue.select_b = 2'b00;
      issue.candidate[0] = issue.count < delay || {1'b0, issue.count} >= 9'd256 - {3'b000, guard};
      issue.candidate[1] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      stage <= 3'd0;
      count <= 8'd0;
    end else if (!stall && issue_step) begin
      if (!issue_last) begin
        phase <= issue.phase;
        stage <= issue.stage;
        count <= issue.count + 8'd1;
      end else begin
        count <= 8'd0;
        case (issue.phase)
          PHASE_FORWARD: begin
            if (issue.stage != 3'd7) begin
              phase <= PHASE_FORWARD;
              stage <= issue.stage + 3'd1;
            end else if (cancel) begin
              phase <= PHASE_FUSED;
              stage <= 3'd0;
            end else if (capture) begin
              phase <= PHASE_CAPTURE;
              stage <= 3'd0;
            end else begin
              phase <= PHASE_THRESHOLD;
              stage <= 3'd0;
            end
          end
          PHASE_FUSED: begin
            phase <= PHASE_INVERSE;
            stage <= 3'd2;
          end
          PHASE_INVERSE: begin
            if (issue.stage != 3'd7) begin
              phase <= PHASE_INVERSE;
              stage <= issue.stage + 3'd1;
            end else begin
              phase <= PHASE_IDLE;
              stage <= 3'd0;
            end
          end
          default: begin
            phase <= PHASE_IDLE;
            stage <= 3'd0;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_forward && !stall) begin
      delay <= next_delay;
      guard <= next_guard;
      cancel <= next_cancel;
      capture <= next_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_count <= 6'd0;
      load_pending <= 1'b0;
      loaded <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      lead_count <= '0;
    end else begin
      if (res_start) begin
        load_count <= 6'd0;
        lead_count <= '0;
      end else begin
        if (hold_valid) begin
          load_count <= load_count + 6'd1;
        end
        if ((LANES == 1 || queue_count != '0) && !lead_done) begin
          lead_count <= lead_count + LEAD_BITS'(1);
        end
      end
      if (load_valid) begin
        queue_tail <= queue_tail == QUEUE_BITS'(QUEUE_DEPTH - 1) ? '0 : queue_tail + QUEUE_BITS'(1);
      end
      if (hold_valid) begin
        queue_head <= queue_head == QUEUE_BITS'(QUEUE_DEPTH - 1) ? '0 : queue_head + QUEUE_BITS'(1);
      end
      queue_count <= queue_count + FILL_BITS'(load_valid) - FILL_BITS'(hold_valid);
      if (res_start) begin
        load_pending <= 1'b1;
      end else if (start_forward && !stall) begin
        load_pending <= 1'b0;
      end
      if (start_forward && !stall) begin
        loaded <= 1'b0;
      end else if (load_pending && load_last) begin
        loaded <= 1'b1;
      end
    end
  end

  // Pipeline registers, slot information

  logic [3:0][1:0] read_bank_0;
  logic [3:0][1:0] read_bank_1;
  logic [3:0]      read_enable;
  logic [3:0][5:0] read_row;
  logic [LANES-1:0][6:0] twiddle_index;
  sample_t [LANES-1:0]   twiddle;
  logic [5:2]      write_valid;
  logic [5:2]      write_load;
  logic [4:2][5:0] write_group;
  logic            write_valid_6;
  logic [3:0][1:0] write_bank;
  logic [3:0][5:0] write_row;
  logic [3:0][5:0] bank_waddr;
  logic [3:0]      write_word;
  logic [3:0]      bank_write;

  function automatic logic writes_back(input logic [2:0] slot_phase, input logic [2:0] slot_stage);
    return slot_phase == PHASE_FORWARD || slot_phase == PHASE_FUSED ||
           (slot_phase == PHASE_INVERSE && slot_stage != 3'd7);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      write_valid <= '0;
      write_valid_6 <= 1'b0;
    end else if (!stall) begin
      valid <= {valid[5:0], issue_valid};
      write_valid[2] <= hold_valid || (valid[1] && writes_back(slot[1].phase, slot[1].stage));
      write_valid[5:3] <= write_valid[4:2];
      write_valid_6 <= write_valid[5];
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      slot[0] <= issue;
      for (int i = 1; i < 7; i++) begin
        slot[i] <= slot[i - 1];
      end
      read_bank_0 <= issue_bank;
      read_bank_1 <= read_bank_0;
      twiddle_index <= issue_twiddle;
      write_load[2] <= hold_valid;
      write_group[2] <= hold_group;
      write_load[5:3] <= write_load[4:2];
      for (int i = 3; i < 5; i++) begin
        write_group[i] <= write_group[i - 1];
      end
    end
  end

  // Read addresses: every slot of a cycle sits in its own bank. A one-lane butterfly reads words 0 and 1
  // of the slot only, and the addresses of words 2 and 3 may share their banks.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= '0;
    end else if (!stall) begin
      for (int b = 0; b < 4; b++) begin
        read_enable[b] <= 1'b0;
        for (int s = 0; s < 4; s++) begin
          if (issue_valid && issue_reads[s] && issue_bank[s] == b[1:0]) begin
            read_enable[b] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < 4; s++) begin
          if (issue_bank[s] == b[1:0] && (LANES == 2 || issue_reads[s])) begin
            read_row[b] <= issue_address[s][5:0];
          end
        end
      end
    end
  end

  // Twiddle lookup, conjugated for the inverse
  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [5:0] k;
        logic signed [23:0] cosine_value;
        logic signed [23:0] sine_value;
        k = twiddle_index[lane][5:0];
        cosine_value = {1'b0, COSINE[k]};
        sine_value = {1'b0, SINE[k]};
        twiddle[lane].re <= twiddle_index[lane][6] ? -sine_value : cosine_value;
        if (slot[0].phase == PHASE_INVERSE) begin
          twiddle[lane].im <= twiddle_index[lane][6] ? -cosine_value : -sine_value;
        end else begin
          twiddle[lane].im <= twiddle_index[lane][6] ? cosine_value : sine_value;
        end
      end
    end
  end

  // Working buffer

  logic [3:0][63:0] read_data;
  sample_t [3:0]    out_6;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    regfile_64x64 u_bank (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .ren     (read_enable[b] && !stall),
      .raddr   (read_row[b]),
      .rdata   (read_data[b]),
      .wen     (bank_write[b] && !stall),
      .waddr   (bank_waddr[b]),
      .wdata   (memory_word(out_6[b]))
    );
  end

  // Operands (edge 2)

  sample_t [1:0]      word_x;
  sample_t [1:0]      word_y;
  sample_t [1:0]      half_sum;
  sample_t [1:0]      half_difference;
  sample_t [1:0]      factor;
  logic signed [24:0] factor_sum [0:1];
  sample_t [1:0]      power_of;
  logic               butterfly_1;

  // The multiplier registers are packed arrays, so that the RTL reader of sign-off names their bits with
  // one index per dimension, as synthesis does. Their elements read as unsigned, so every product and
  // extension casts them back with signed'().
  logic [LANES-1:0][PRODUCTS-1:0][24:0] operand_a;
  logic [LANES-1:0][PRODUCTS-1:0][23:0] operand_b;
  sample_t [1:0]                        pass_u_2;
  sample_t [1:0]                        pass_v_2;

  // At one lane words 2 and 3 of a slot belong to a four-tap slot or a load group, never to a butterfly
  always_comb begin
    logic last_forward;
    last_forward = slot[1].phase == PHASE_FORWARD && slot[1].stage == 3'd7;
    butterfly_1 = slot[1].phase == PHASE_INVERSE || slot[1].phase == PHASE_FORWARD && !last_forward;
    for (int lane = 0; lane < 2; lane++) begin
      wide_t sum;
      wide_t difference_up;
      word_x[lane] = sample_of(read_data[read_bank_1[2 * lane]]);
      word_y[lane] = sample_of(read_data[read_bank_1[2 * lane + 1]]);
      sum.re = word_x[lane].re + word_y[lane].re + 25'sd1;
      sum.im = word_x[lane].im + word_y[lane].im + 25'sd1;
      difference_up.re = word_x[lane].re - word_y[lane].re + 25'sd1;
      difference_up.im = word_x[lane].im - word_y[lane].im + 25'sd1;
      half_sum[lane].re = sum.re[24:1];
      half_sum[lane].im = sum.im[24:1];
      half_difference[lane].re = difference_up.re[24:1];
      half_difference[lane].im = difference_up.im[24:1];

      // Forward multiplies x - y by W, inverse multiplies y by conj(W). The difference needs no bit
      // beyond 24, since a part never exceeds 2^20 sqrt(2).
      if (slot[1].phase == PHASE_FORWARD) begin
        factor[lane].re = 24'(word_x[lane].re - word_y[lane].re);
        factor[lane].im = 24'(word_x[lane].im - word_y[lane].im);
        factor_sum[lane] = 25'(word_x[lane].re - word_y[lane].re) + 25'(word_x[lane].im - word_y[lane].im);
      end else begin
        factor[lane] = word_y[lane];
        factor_sum[lane] = 25'(word_y[lane].re) + 25'(word_y[lane].im);
      end

      if (last_forward && lane < LANES) begin
        power_of[lane] = slot[1].select_b[lane] ? half_difference[lane] : half_sum[lane];
      end else begin
        power_of[lane] = slot[1].select_b[lane] ? word_y[lane] : word_x[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (butterfly_1) begin
          operand_a[lane][0] <= factor_sum[lane];
          operand_a[lane][1] <= 25'(factor[lane].re);
          operand_a[lane][2] <= 25'(factor[lane].im);
          operand_b[lane][0] <= twiddle[lane].re;
          operand_b[lane][1] <= twiddle[lane].im - twiddle[lane].re;
          operand_b[lane][2] <= twiddle[lane].re + twiddle[lane].im;
        end else if (LANES == 1) begin
          // second tap of a four-tap slot on products 2 and 3
          operand_a[lane][0] <= 25'(power_of[0].re);
          operand_a[lane][1] <= 25'(power_of[0].im);
          operand_a[lane][2] <= 25'(power_of[1].re);
          operand_b[lane][0] <= power_of[0].re;
          operand_b[lane][1] <= power_of[0].im;
          operand_b[lane][2] <= power_of[1].re;
        end else begin
          operand_a[lane][0] <= 25'(power_of[lane].re);
          operand_a[lane][1] <= 25'(power_of[lane].im);
          operand_a[lane][2] <= 25'(power_of[lane].im);
          operand_b[lane][0] <= power_of[lane].re;
          operand_b[lane][1] <= power_of[lane].im;
          operand_b[lane][2] <= power_of[lane].im;
        end
        for (int i = 3; i < PRODUCTS; i++) begin
          operand_a[lane][i] <= 25'(power_of[1].im);
          operand_b[lane][i] <= power_of[1].im;
        end
      end

      for (int lane = 0; lane < 2; lane++) begin
        // A load group rides in this slot and takes the pass registers
        if (hold_valid) begin
          pass_u_2[lane] <= hold_sample[2 * lane];
        end else if (slot[1].phase == PHASE_FORWARD && lane < LANES) begin
          pass_u_2[lane] <= half_sum[lane];
        end else if (slot[1].phase == PHASE_FUSED) begin
          pass_u_2[lane] <= power_of[lane];
        end else begin
          pass_u_2[lane] <= word_x[lane];
        end
      end
    end
  end

  // The second word of a lane is only needed by a load or the last forward stage, never beside a stall
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      pass_v_2[lane] <= hold_valid || lane >= LANES ? hold_sample[2 * lane + 1] : half_difference[lane];
    end
  end

  // Products, split over two cycles (edges 3 and 4)

  logic [LANES-1:0][PRODUCTS-1:0][36:0] partial_high;
  logic [LANES-1:0][PRODUCTS-1:0][36:0] partial_low;
  sample_t [1:0]                        pass_u_3;
  sample_t [1:0]                        pass_v_3;
  logic [LANES-1:0][47:0]               product_re;
  logic [1:0][47:0]                     product_im;
  sample_t [1:0]                        pass_u_4;
  sample_t [1:0]                        pass_v_4;

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < PRODUCTS; i++) begin
          partial_high[lane][i] <= 37'(signed'(operand_a[lane][i]) * signed'(operand_b[lane][i][23:12]));
          partial_low[lane][i] <= 37'(signed'(operand_a[lane][i]) *
                                      signed'({1'b0, operand_b[lane][i][11:0]}));
        end
      end
      pass_u_3 <= pass_u_2;
    end
  end

  always_ff @(posedge clk) begin
    pass_v_3 <= pass_v_2;
    pass_v_4 <= pass_v_3;
  end

  // Real part k1 - k3, imaginary part or power k1 + k2, with the rounding constant of the stage. At one
  // lane product_im[1] is the power of the second tap, products 2 and 3 with no rounding.
  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic signed [47:0] product [0:PRODUCTS-1];
        logic signed [47:0] rounding;
        for (int i = 0; i < PRODUCTS; i++) begin
          product[i] = (48'(signed'(partial_high[lane][i])) <<< 12) + 48'(signed'(partial_low[lane][i]));
        end
        if (slot[3].phase == PHASE_INVERSE) begin
          rounding = 48'sd2097152;
        end else if (slot[3].phase == PHASE_FORWARD && slot[3].stage != 3'd7) begin
          rounding = 48'sd4194304;
        end else begin
          rounding = 48'sd0;
        end
        product_re[lane] <= product[0] - product[2] + rounding;
        product_im[lane] <= product[0] + product[1] + rounding;
        for (int i = 3; i < PRODUCTS; i++) begin
          product_im[1] <= product[2] + product[i];
        end
      end
      pass_u_4 <= pass_u_3;
    end
  end

  // Powers go to the threshold unit; survivors come back at edge 5

  logic [1:0]       survive;
  logic [1:0][47:0] power;
  logic             noise_valid;
  logic             test_valid;

  assign power[0] = product_im[0];
  assign power[1] = product_im[1];

  assign noise_valid = valid[4] && slot[4].phase == PHASE_FORWARD && slot[4].stage == 3'd7;
  assign test_valid = valid[4] && (slot[4].phase == PHASE_THRESHOLD || slot[4].phase == PHASE_CAPTURE ||
                                   slot[4].phase == PHASE_FUSED);

  threshold_unit #(
    .LANES (LANES)
  ) u_threshold (
    .clk          (clk),
    .rst          (rst),
    .noise_valid  (noise_valid),
    .noise_first  (slot[4].count == 8'd0),
    .test_valid   (test_valid),
    .test_first   (slot[4].count == 8'd0),
    .test_last    (slot[4].phase == PHASE_CAPTURE ? slot[4].count == 8'd255 : pass_slot(slot[4].count) == 8'd63),
    .candidate    (slot[4].candidate),
    .power        (power),
    .shift        (next_threshold),
    .tag          (next_tag),
    .survive      (survive),
    .result_valid (result_valid),
    .result_rsrp  (result_rsrp),
    .result_floor (result_floor),
    .result_tag   (result_tag)
  );

  // Butterfly outputs (edge 5)

  sample_t [1:0] out_a;
  wide_t [1:0]   out_b;

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int lane = 0; lane < LANES; lane++) begin
        out_a[lane] <= pass_u_4[lane];
        if (write_load[4] || slot[4].phase == PHASE_FORWARD && slot[4].stage == 3'd7) begin
          out_b[lane].re <= 25'(pass_v_4[lane].re);
          out_b[lane].im <= 25'(pass_v_4[lane].im);
        end else if (slot[4].phase == PHASE_FORWARD) begin
          out_b[lane].re <= product_re[lane][47:23];
          out_b[lane].im <= product_im[lane][47:23];
        end else if (slot[4].phase == PHASE_INVERSE) begin
          out_b[lane].re <= product_re[lane][46:22];
          out_b[lane].im <= product_im[lane][46:22];
        end else if (slot[4].select_b[lane]) begin
          out_b[lane].re <= -25'(pass_u_4[lane].re);
          out_b[lane].im <= -25'(pass_u_4[lane].im);
        end else begin
          out_b[lane].re <= 25'(pass_u_4[lane].re);
          out_b[lane].im <= 25'(pass_u_4[lane].im);
        end
      end

      // One lane: words 2 and 3 carry a load group or the second tap of a fused slot
      for (int lane = LANES; lane < 2; lane++) begin
        out_a[lane] <= pass_u_4[lane];
        if (write_load[4]) begin
          out_b[lane].re <= 25'(pass_v_4[lane].re);
          out_b[lane].im <= 25'(pass_v_4[lane].im);
        end else if (slot[4].select_b[lane]) begin
          out_b[lane].re <= -25'(pass_u_4[lane].re);
          out_b[lane].im <= -25'(pass_u_4[lane].im);
        end else begin
          out_b[lane].re <= 25'(pass_u_4[lane].re);
          out_b[lane].im <= 25'(pass_u_4[lane].im);
        end
      end
    end
  end

  // Write register (edge 6): inverse and fused sums, or the forward results as they are. It is indexed by
  // bank for a write-back and by slot for the two streams, so that it drives the macros directly.
  always_ff @(posedge clk) begin
    if (!stall) begin
      logic fused;
      logic bypass;
      wide_t [1:0] gated_a;
      wide_t [1:0] gated_b;
      logic signed [24:0] left [0:3][0:1];
      logic signed [24:0] right [0:3][0:1];
      logic subtract [0:3][0:1];
      sample_t [3:0] result;

      fused = slot[5].phase == PHASE_FUSED || slot[5].phase == PHASE_CAPTURE;
      bypass = write_load[5] || slot[5].phase == PHASE_FORWARD;

      for (int lane = 0; lane < 2; lane++) begin
        gated_a[lane].re = fused && !survive[lane] ? 25'sd0 : 25'(out_a[lane].re);
        gated_a[lane].im = fused && !survive[lane] ? 25'sd0 : 25'(out_a[lane].im);
        gated_b[lane] = fused && !survive[lane] ? '0 : out_b[lane];
      end

      if (fused) begin
        // Stage 1 on top of stage 0: words 4m and 4m+2 take a0 +- a1, words 4m+1 and 4m+3 take b0 -+ j b1
        left[0] = '{gated_a[0].re, gated_a[0].im};
        right[0] = '{gated_a[1].re, gated_a[1].im};
        subtract[0] = '{1'b0, 1'b0};
        left[1] = '{gated_b[0].re, gated_b[0].im};
        right[1] = '{gated_b[1].im, gated_b[1].re};
        subtract[1] = '{1'b0, 1'b1};
        left[2] = '{gated_a[0].re, gated_a[0].im};
        right[2] = '{gated_a[1].re, gated_a[1].im};
        subtract[2] = '{1'b1, 1'b1};
        left[3] = '{gated_b[0].re, gated_b[0].im};
        right[3] = '{gated_b[1].im, gated_b[1].re};
        subtract[3] = '{1'b1, 1'b0};
      end else begin
        for (int lane = 0; lane < 2; lane++) begin
          left[2 * lane] = '{gated_a[lane].re, gated_a[lane].im};
          right[2 * lane] = '{gated_b[lane].re, gated_b[lane].im};
          subtract[2 * lane] = '{1'b0, 1'b0};
          left[2 * lane + 1] = '{gated_a[lane].re, gated_a[lane].im};
          right[2 * lane + 1] = '{gated_b[lane].re, gated_b[lane].im};
          subtract[2 * lane + 1] = '{1'b1, 1'b1};
        end
      end

      for (int s = 0; s < 4; s++) begin
        logic signed [23:0] part [0:1];
        for (int p = 0; p < 2; p++) begin
          part[p] = saturate(26'(left[s][p]) + (subtract[s][p] ? -26'(right[s][p]) : 26'(right[s][p])));
        end
        if (bypass) begin
          result[s] = s[0] ? sample_t'({out_b[s / 2].im[23:0], out_b[s / 2].re[23:0]}) : out_a[s / 2];
        end else if (slot[5].phase == PHASE_CAPTURE) begin
          result[s] = sample_t'({gated_a[0].im[23:0], gated_a[0].re[23:0]});
        end else begin
          result[s] = sample_t'({part[1], part[0]});
        end
      end

      for (int b = 0; b < 4; b++) begin
        out_6[b] <= result[b];
        if (write_valid[5]) begin
          for (int s = 0; s < 4; s++) begin
            if (write_bank[s] == b[1:0] && write_word[s]) begin
              out_6[b] <= result[s];
              bank_waddr[b] <= write_row[s];
            end
          end
        end
      end
    end
  end

  // Write addresses of the slot at edge 5
  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int s = 0; s < 4; s++) begin
        logic [7:0] address;
        if (write_load[4]) begin
          address = {write_group[4], s[1], s[0]};
        end else begin
          address = slot_address(slot[4].phase, slot[4].stage, slot[4].count, s[1], s[0]);
        end
        write_bank[s] <= bank_of(address);
        write_row[s] <= address[5:0];
      end
    end
  end

  // A one-lane butterfly writes two banks, so each bank has its own enable
  if (LANES == 1) begin : g_bank_write
    always_ff @(posedge clk) begin
      if (!stall) begin
        for (int s = 0; s < 4; s++) begin
          write_word[s] <= write_load[4] || slot[4].phase == PHASE_FUSED || s < 2;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_write <= '0;
      end else if (!stall) begin
        for (int b = 0; b < 4; b++) begin
          bank_write[b] <= 1'b0;
          for (int s = 0; s < 4; s++) begin
            if (write_valid[5] && write_word[s] && write_bank[s] == b[1:0]) begin
              bank_write[b] <= 1'b1;
            end
          end
        end
      end
    end
  end else begin : g_bank_write_all
    assign write_word = 4'b1111;
    assign bank_write = {4{write_valid_6}};
  end

  // Streams to the canceller. At one lane beat n carries words n and n + 128.

  assign inverse_valid = valid[6] && slot[6].phase == PHASE_INVERSE && slot[6].stage == 3'd7;
  assign stall = inverse_valid && !inverse_ready;

  if (LANES == 1) begin : g_inverse_beat
    assign inverse_index = {1'b0, slot[6].count[6:0]};
    assign inverse_data = {96'd0, out_6[1], out_6[0]};
  end else begin : g_inverse_group
    assign inverse_index = {1'b0, slot[6].count[5:0], 1'b0};
    assign inverse_data = {out_6[3], out_6[1], out_6[2], out_6[0]};
  end

  assign capture_valid = valid[6] && slot[6].phase == PHASE_CAPTURE;
  assign capture_tap = slot[6].count;
  assign capture_data = out_6[0];

  // Ready for the next load: LOAD_LEAD + 9 cycles before the threshold pass, or once the capture pass or
  // the inverse stream is done
  localparam logic [7:0] READY_COUNT = 8'(SLOTS - 9 - LOAD_LEAD);

  always_ff @(posedge clk) begin
    if (rst) begin
      fft_load_ready <= 1'b1;
    end else if (res_start) begin
      fft_load_ready <= 1'b0;
    end else if (!stall && issue_valid && issue.phase == PHASE_FORWARD && issue.stage == 3'd7 &&
                 issue.count == READY_COUNT && !cancel && !capture) begin
      fft_load_ready <= 1'b1;
    end else if (!stall && issue_valid && issue.phase == PHASE_CAPTURE && issue_last) begin
      fft_load_ready <= 1'b1;
    end else if (inverse_valid && inverse_ready && slot[6].count[STAGE_BITS-1:0] == STAGE_BITS'(SLOTS - 1)) begin
      fft_load_ready <= 1'b1;
    end
  end

endmodule
