// Sequencer. When a tone-buffer half is full and the engine is enabled, we
// scan all 96 map entries together with their filter history, pick a leader
// per shared-tone group and mark every entry of the occasion's layer. The
// leaders are then started in group order with cancellation, and the rest in
// index order. Each start re-reads its entry, requests the reference and
// waits for the engine, the canceller and room for the report. The core half
// of the register handshake lives here too, on the register reset only.
module sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        handshake_rst,
  input  logic        handshake_rst_early,
  input  logic        ctrl_reset,

  input  logic        cross_req,
  input  logic        cross_we,
  input  logic [11:0] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,
  input  logic        cfg_enable,
  input  logic [31:0] cfg_kcoef,
  input  logic [31:0] cfg_kcoef_sinr,

  input  logic [1:0]  half_full,
  input  logic [1:0]  half_filling,
  input  logic        half_older,
  input  logic [5:0]  half_layer,
  input  logic [15:0] half_slot,
  input  logic [7:0]  half_symbol,
  output logic [1:0]  half_release,
  output logic        ingress_enable,
  input  logic        occasion_accepted,
  input  logic        accepted_half,
  input  logic        occasion_overrun,
  input  logic        occasion_frame_error,
  input  logic        stall_cycle,

  output logic        ref_request,
  output logic [9:0]  ref_n_id,
  output logic [7:0]  ref_slot,
  output logic [3:0]  ref_symbol,
  output logic [10:0] ref_first_tone,
  output logic        ref_stride12,
  input  logic        ref_ready,
  input  logic        ref_busy,

  output logic        res_start,
  output logic        res_half,
  output logic [10:0] res_first_tone,
  output logic        res_stride12,
  output logic [8:0]  res_count,
  output logic [7:0]  res_delay,
  output logic [5:0]  res_guard,
  output logic [2:0]  res_threshold,
  output logic        res_cancel,
  output logic        res_capture,
  output logic [15:0] res_tag,
  input  logic        fft_load_ready,
  input  logic        cancel_idle,
  input  logic        result_valid,
  input  logic [15:0] result_tag,
  output logic        capture_live,

  output logic        tap_read,
  output logic [7:0]  tap_address,
  input  logic        tap_read_done,
  input  logic [63:0] tap_data,

  output logic [3:0]  filter_k_rsrp,
  output logic [3:0]  filter_k_sinr,
  output logic        scan_read,
  output logic [6:0]  scan_index,
  input  logic [23:0] scan_rsrp,
  input  logic        scan_history_valid,
  output logic        hist_read,
  output logic [6:0]  hist_index,
  input  logic        hist_read_done,
  input  logic [63:0] hist_data,
  input  logic        hist_valid,
  input  logic        hist_busy,
  output logic        map_write,
  output logic [6:0]  map_write_index,
  output logic        entry_copy,
  output logic [6:0]  entry_copy_index,
  input  logic        filter_busy,
  input  logic        report_push,

  input  logic        report_pop,
  input  logic        report_sent,

  output logic        gate_transform_enable,
  output logic        gate_reference_enable,
  output logic        gate_filter_enable
);

  localparam int ENTRIES = 96;
  localparam int GROUPS  = 15;
  localparam int REPORT_SLOTS = 8;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_SCAN,
    ST_FIND,
    ST_READ,
    ST_LOAD,
    ST_CHECK,
    ST_WAIT,
    ST_DRAIN,
    ST_RELEASE
  } state_t;

  typedef enum logic [2:0] {
    CH_IDLE,
    CH_EXEC,
    CH_MAP,
    CH_MAP_DATA,
    CH_HISTORY,
    CH_TAP,
    CH_ACK
  } access_state_t;

  // Enable from the register clock
  logic enable_sync;

  sync_2ff u_sync_enable (
    .clk (clk),
    .d   (cfg_enable),
    .q   (enable_sync)
  );

  // A register reset clears CTRL.enable and both KCOEF registers only at its
  // third ctrl_clk edge, and reg_if can still write CTRL at the first two. The
  // enable is therefore held from the first clk edge of the reset until
  // reg_if's own reset, seen through a synchronizer, has ended, so that no
  // occasion samples a code while it changes. reg_if's reset always ends well
  // after u_rst_handshake lets go, even after a short pulse on ctrl_rst_n.
  logic ctrl_reset_sync;
  logic ctrl_reset_seen;
  logic enable_hold;
  logic enable_open;

  sync_2ff u_sync_ctrl_reset (
    .clk (clk),
    .d   (ctrl_reset),
    .q   (ctrl_reset_sync)
  );

  always_ff @(posedge clk) begin
    ctrl_reset_seen <= ctrl_reset_sync;
    if (handshake_rst_early || ctrl_reset_sync)
      enable_hold <= 1'b1;
    else if (ctrl_reset_seen)
      enable_hold <= 1'b0;
  end

  assign enable_open = enable_sync & ~enable_hold & ~handshake_rst_early;

  logic enable_ingress;

  always_ff @(posedge clk) begin
    if (rst)
      enable_ingress <= 1'b0;
    else
      enable_ingress <= enable_open;
  end

  // The hold reaches ingress in the cycle after the first clk edge of the reset,
  // as it reaches the occasion start, not a cycle later.
  assign ingress_enable = enable_ingress & ~handshake_rst_early;

  // Resource map
  logic        map_ce;
  logic        map_we;
  logic [6:0]  map_addr;
  logic [63:0] map_wdata;
  logic [63:0] map_rdata;

  sram_128x64 u_map (
    .rd_out  (map_rdata),
    .addr_in (map_addr),
    .we_in   (map_we),
    .wd_in   (map_wdata),
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce_in   (map_ce)
  );

  // Engine state
  state_t      state;
  logic        occasion_half;
  logic [2:0]  occasion_layer;
  logic [7:0]  occasion_slot;
  logic [3:0]  occasion_symbol;
  logic [3:0]  occasion_number;
  logic [3:0]  half_number [2];
  logic        occasion_start;
  logic        start_half;
  logic [2:0]  start_layer;

  logic [6:0]  scan_count;
  logic        scan_issue;
  logic        scan_stage1;
  logic [6:0]  scan_stage1_index;
  logic        scan_stage2;
  logic [6:0]  scan_stage2_index;

  logic [63:0] entry;
  logic [23:0] entry_rsrp;
  logic        entry_history_valid;

  logic [ENTRIES-1:0] selected;
  logic [GROUPS-1:0]  leader_valid;
  logic [6:0]         leader_index [GROUPS];
  logic [23:0]        leader_rsrp  [GROUPS];

  logic        find_leaders;
  logic        find_done;
  logic [6:0]  find_pointer;
  logic        find_hit;
  logic [6:0]  find_index;

  logic [6:0]  next_index;
  logic        next_cancel;
  logic [10:0] next_first_tone;
  logic        next_stride12;
  logic [8:0]  next_count;
  logic [7:0]  next_delay;
  logic [5:0]  next_guard;
  logic [2:0]  next_threshold;
  logic        next_capture;
  logic        start_ready;

  logic [3:0]  reports_outstanding;
  logic [3:0]  occasion_in_flight;

  // Entry fields
  logic        entry_enable;
  logic        entry_cancel;
  logic [10:0] entry_first_tone;
  logic        entry_stride12;
  logic [7:0]  entry_count;
  logic [6:0]  entry_delay;
  logic [5:0]  entry_guard;
  logic [2:0]  entry_layer;
  logic [3:0]  entry_group;
  logic [3:0]  entry_slot;
  logic [12:0] entry_last_tone;
  logic        entry_fits;
  logic        entry_measured;
  logic        entry_candidate;
  logic        entry_better;
  logic        slot_valid;
  logic [23:0] slot_rsrp;
  logic        pointer_leader_valid;
  logic [6:0]  pointer_leader_index;
  logic [127:0] selected_padded;

  assign entry_enable     = entry[0];
  assign entry_cancel     = entry[1];
  assign entry_first_tone = entry[22:12];
  assign entry_stride12   = entry[23];
  assign entry_count      = entry[31:24];
  assign entry_delay      = entry[38:32];
  assign entry_guard      = entry[44:39];
  assign entry_layer      = entry[50:48];
  assign entry_group      = entry[54:51];
  assign entry_slot       = entry_group - 4'd1;

  // Valid when D + G <= 128 and the last tone is at most 2047
  assign entry_last_tone = 13'(entry_first_tone)
                         + (entry_stride12 ? 13'(entry_count) * 13'd12 : 13'(entry_count) * 13'd4);
  assign entry_fits      = (8'(entry_delay) + 8'(entry_guard) <= 8'd127) && (entry_last_tone <= 13'd2047);
  assign entry_measured  = entry_enable && entry_fits && (entry_layer == occasion_layer);
  assign entry_candidate = entry_measured && entry_cancel && (entry_group != 4'd0) && entry_history_valid;
  assign entry_better    = !slot_valid || ($signed(entry_rsrp) > $signed(slot_rsrp));

  // Leader table reads, written as loops so that no index passes the end
  always_comb begin
    slot_valid           = 1'b0;
    slot_rsrp            = 24'd0;
    pointer_leader_valid = 1'b0;
    pointer_leader_index = 7'd0;
    for (int g = 0; g < GROUPS; g++) begin
      if (entry_slot == 4'(g)) begin
        slot_valid = leader_valid[g];
        slot_rsrp  = leader_rsrp[g];
      end
      if (find_pointer[3:0] == 4'(g)) begin
        pointer_leader_valid = leader_valid[g];
        pointer_leader_index = leader_index[g];
      end
    end
  end

  assign selected_padded = {32'd0, selected};

  // Occasion choice, the older half first when both are full
  assign occasion_start = (state == ST_IDLE) && enable_open && (half_full != 2'b00);
  assign start_half  = (half_full == 2'b11) ? half_older : half_full[1];
  assign start_layer = start_half ? half_layer[5:3] : half_layer[2:0];

  // Search over leaders, then over the remaining selected entries
  assign find_hit   = find_leaders ? pointer_leader_valid : selected_padded[find_pointer];
  assign find_index = find_leaders ? pointer_leader_index : find_pointer;

  assign scan_issue  = (state == ST_SCAN) && (scan_count < 7'(ENTRIES));
  assign start_ready = ref_ready && fft_load_ready && cancel_idle
                    && (reports_outstanding < 4'(REPORT_SLOTS));

  assign scan_read  = scan_issue;
  assign scan_index = scan_count;

  // Capture state
  logic [6:0]  capture_resource;
  logic        capture_armed;
  logic        capture_started;
  logic        capture_full;
  logic        capture_write;
  logic [31:0] capture_wdata;

  // Register access, core half
  access_state_t access_state;
  logic          request_sync;
  logic          request_low_seen;
  logic          access_we;
  logic [11:0]   access_addr;
  logic [31:0]   access_wdata;
  logic [31:0]   map_low_stage;
  logic          map_port_free;
  logic          snapshot_valid;
  logic          snapshot_tap;
  logic [7:0]    snapshot_index;
  logic [31:0]   snapshot_high;

  logic [15:0] occasion_count;
  logic [15:0] overrun_count;
  logic [15:0] frame_errors;
  logic [15:0] config_errors;
  logic [31:0] stall_cycles;
  logic [15:0] report_count;
  logic        config_error;

  assign config_error = (state == ST_SCAN && scan_stage2 && entry_enable && !entry_fits
                         && entry_layer == occasion_layer)
                     || (state == ST_CHECK && !entry_fits);

  // Engine sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state               <= ST_IDLE;
      scan_stage1         <= 1'b0;
      scan_stage2         <= 1'b0;
      leader_valid        <= '0;
      ref_request         <= 1'b0;
      res_start           <= 1'b0;
      entry_copy          <= 1'b0;
      half_release        <= 2'b00;
      reports_outstanding <= 4'd0;
      occasion_in_flight  <= 4'd0;
    end else begin
      ref_request  <= 1'b0;
      res_start    <= 1'b0;
      entry_copy   <= 1'b0;
      half_release <= 2'b00;

      scan_stage1 <= scan_issue;
      scan_stage2 <= scan_stage1;

      if (res_start && !report_pop)
        reports_outstanding <= reports_outstanding + 4'd1;
      else if (!res_start && report_pop)
        reports_outstanding <= reports_outstanding - 4'd1;

      if (res_start && !report_push)
        occasion_in_flight <= occasion_in_flight + 4'd1;
      else if (!res_start && report_push)
        occasion_in_flight <= occasion_in_flight - 4'd1;

      case (state)
        ST_IDLE: begin
          if (occasion_start) begin
            leader_valid <= '0;
            state        <= ST_SCAN;
          end
        end

        ST_SCAN: begin
          if (scan_stage2 && entry_candidate && entry_better)
            leader_valid[entry_slot] <= 1'b1;
          if (!scan_issue && !scan_stage1 && !scan_stage2)
            state <= ST_FIND;
        end

        ST_FIND: begin
          if (find_done)
            state <= ST_DRAIN;
          else if (find_hit)
            state <= ST_READ;
        end

        // The copy is marked when the map is read, so that l3_filter sees
        // it in the same order as any register write to the entry.
        ST_READ: begin
          entry_copy <= 1'b1;
          state      <= ST_LOAD;
        end

        ST_LOAD: begin
          state <= ST_CHECK;
        end

        // A write that lands between the copy and the start counts as a
        // write during the measurement.
        ST_CHECK: begin
          if (entry_fits) begin
            ref_request <= 1'b1;
            state       <= ST_WAIT;
          end else begin
            state <= ST_FIND;
          end
        end

        ST_WAIT: begin
          if (start_ready) begin
            res_start <= 1'b1;
            state     <= ST_FIND;
          end
        end

        ST_DRAIN: begin
          if (occasion_in_flight == 4'd0 && cancel_idle && fft_load_ready && !filter_busy) begin
            half_release[occasion_half] <= 1'b1;
            state                       <= ST_RELEASE;
          end
        end

        ST_RELEASE: begin
          if (!half_full[occasion_half])
            state <= ST_IDLE;
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Occasion, scan and search data. KCOEF and KCOEF_SINR come from ctrl_clk
  // without a synchronizer, because software changes them only while the
  // engine is idle, and a register reset holds the enable before it clears
  // them.
  always_ff @(posedge clk) begin
    if (occasion_start) begin
      occasion_half   <= start_half;
      occasion_layer  <= start_layer;
      occasion_slot   <= start_half ? half_slot[15:8] : half_slot[7:0];
      occasion_symbol <= start_half ? half_symbol[7:4] : half_symbol[3:0];
      occasion_number <= half_number[start_half];
      filter_k_rsrp   <= cfg_kcoef[4*start_layer +: 4];
      filter_k_sinr   <= cfg_kcoef_sinr[4*start_layer +: 4];
      scan_count      <= 7'd0;
      find_leaders    <= 1'b1;
      find_done       <= 1'b0;
      find_pointer    <= 7'd0;
    end

    if (scan_issue)
      scan_count <= scan_count + 7'd1;

    scan_stage1_index <= scan_count;
    scan_stage2_index <= scan_stage1_index;

    if (scan_stage1 || state == ST_LOAD) begin
      entry               <= map_rdata;
      entry_rsrp          <= scan_rsrp;
      entry_history_valid <= scan_history_valid;
    end

    if (state == ST_SCAN && scan_stage2) begin
      selected[scan_stage2_index] <= entry_measured;
      if (entry_candidate && entry_better) begin
        leader_index[entry_slot] <= scan_stage2_index;
        leader_rsrp[entry_slot]  <= entry_rsrp;
      end
    end

    if (state == ST_FIND && !find_done) begin
      if (find_hit) begin
        next_index  <= find_index;
        next_cancel <= find_leaders;
      end
      if (find_leaders && find_pointer == 7'(GROUPS - 1)) begin
        find_leaders <= 1'b0;
        find_pointer <= 7'd0;
      end else if (!find_leaders && find_pointer == 7'(ENTRIES - 1)) begin
        find_done <= 1'b1;
      end else begin
        find_pointer <= find_pointer + 7'd1;
      end
    end

    if (state == ST_CHECK) begin
      next_first_tone  <= entry_first_tone;
      next_stride12    <= entry_stride12;
      next_count       <= 9'(entry_count) + 9'd1;
      next_delay       <= 8'(entry_delay) + 8'd1;
      next_guard       <= entry_guard;
      next_threshold   <= entry[47:45];
      ref_n_id         <= entry[11:2];
      ref_slot         <= occasion_slot;
      ref_symbol       <= occasion_symbol;
      ref_first_tone   <= entry_first_tone;
      ref_stride12     <= entry_stride12;
    end

    if (state == ST_READ)
      entry_copy_index <= next_index;

    // A leader is measured once, so it leaves the index-order list
    if (state == ST_READ && next_cancel)
      selected[next_index] <= 1'b0;
  end

  // Descriptor, held from res_start to the next one
  assign next_capture = capture_armed && !capture_started && !next_cancel && (capture_resource == next_index);

  always_ff @(posedge clk) begin
    if (state == ST_WAIT && start_ready) begin
      res_half       <= occasion_half;
      res_first_tone <= next_first_tone;
      res_stride12   <= next_stride12;
      res_count      <= next_count;
      res_delay      <= next_delay;
      res_guard      <= next_guard;
      res_threshold  <= next_threshold;
      res_cancel     <= next_cancel;
      res_capture    <= next_capture;
      res_tag        <= {next_index, occasion_layer, next_cancel, occasion_number, 1'b0};
    end
  end

  // Capture arming, filled when the captured resource reports its result
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_resource <= 7'd0;
      capture_armed    <= 1'b0;
      capture_started  <= 1'b0;
      capture_full     <= 1'b0;
    end else if (capture_write) begin
      capture_resource <= capture_wdata[6:0];
      capture_started  <= 1'b0;
      if (capture_wdata[8]) begin
        capture_armed   <= 1'b1;
        capture_full    <= 1'b0;
      end
    end else begin
      if (state == ST_WAIT && start_ready && next_capture)
        capture_started <= 1'b1;
      if (result_valid && capture_started && result_tag[15:9] == capture_resource) begin
        capture_started <= 1'b0;
        capture_armed   <= 1'b0;
        capture_full    <= 1'b1;
      end
    end
  end

  // A CAPTURE write stops the pass that runs or starts in its cycle, so the
  // canceller drops the taps already in that cycle.
  assign capture_live = capture_started && !capture_write;

  // Occasion number of each half, written into the half that ingress took
  always_ff @(posedge clk) begin
    if (occasion_accepted)
      half_number[accepted_half] <= occasion_count[3:0];
  end

  // Status counters
  always_ff @(posedge clk) begin
    if (rst) begin
      occasion_count <= 16'd0;
      overrun_count  <= 16'd0;
      frame_errors   <= 16'd0;
      config_errors  <= 16'd0;
      stall_cycles   <= 32'd0;
      report_count   <= 16'd0;
    end else begin
      if (occasion_accepted)
        occasion_count <= occasion_count + 16'd1;
      if (occasion_overrun && overrun_count != 16'hffff)
        overrun_count <= overrun_count + 16'd1;
      if (occasion_frame_error && frame_errors != 16'hffff)
        frame_errors <= frame_errors + 16'd1;
      if (config_error && config_errors != 16'hffff)
        config_errors <= config_errors + 16'd1;
      if (stall_cycle && stall_cycles != 32'hffffffff)
        stall_cycles <= stall_cycles + 32'd1;
      if (report_sent)
        report_count <= report_count + 16'd1;
    end
  end

  // Clock gates. The filter also opens for register reads of the history, until
  // the read has left its pipeline, and for the map bookkeeping pulses.
  assign gate_transform_enable = (state != ST_IDLE);
  assign gate_reference_enable = ref_request || ref_busy || res_start;
  assign gate_filter_enable    = (state != ST_IDLE) || filter_busy || hist_read || hist_busy || map_write || entry_copy;

  // Register requests from ctrl_clk
  sync_2ff u_sync_request (
    .clk (clk),
    .d   (cross_req),
    .q   (request_sync)
  );

  logic        access_map;
  logic        access_history;
  logic        access_tap;
  logic        access_core;
  logic        access_high;
  logic [6:0]  access_entry;
  logic [31:0] core_rdata;

  assign access_map     = (access_addr[11:8] == 4'h1);
  assign access_history = (access_addr[11:8] == 4'h2) && (access_addr[7:1] < 7'(ENTRIES));
  assign access_tap     = (access_addr[11:9] == 3'b010);
  assign access_core    = (access_addr[11:4] == 8'h01);
  assign access_high    = access_addr[0];
  assign access_entry   = access_addr[7:1];

  // The engine owns the map port during the scan and the entry read
  assign map_port_free = !scan_issue && (state != ST_READ);

  always_comb begin
    case (access_addr[3:0])
      4'h0: core_rdata = {26'b0, capture_full, state != ST_IDLE, half_filling, half_full};
      4'h1: core_rdata = {16'b0, occasion_count};
      4'h2: core_rdata = {16'b0, overrun_count};
      4'h3: core_rdata = {16'b0, frame_errors};
      4'h4: core_rdata = {16'b0, config_errors};
      4'h5: core_rdata = stall_cycles;
      4'h6: core_rdata = {16'b0, report_count};
      4'h7: core_rdata = {22'b0, capture_full, capture_armed, 1'b0, capture_resource};
      default: core_rdata = 32'b0;
    endcase
  end

  always_comb begin
    if (access_state == CH_MAP && map_port_free) begin
      map_ce    = 1'b1;
      map_we    = access_we;
      map_addr  = access_entry;
    end else begin
      map_ce    = scan_issue || (state == ST_READ);
      map_we    = 1'b0;
      map_addr  = scan_issue ? scan_count : next_index;
    end
  end

  assign map_wdata     = {access_wdata, map_low_stage};
  assign capture_wdata = access_wdata;

  // Core half of the handshake. It runs on the register reset only, so an
  // access accepted before a core reset still completes, while a new one is
  // taken only outside the core reset.
  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      access_state     <= CH_IDLE;
      request_low_seen <= 1'b0;
      cross_ack        <= 1'b0;
      hist_read        <= 1'b0;
      tap_read         <= 1'b0;
      map_write        <= 1'b0;
      capture_write    <= 1'b0;
      snapshot_valid   <= 1'b0;
    end else begin
      map_write     <= 1'b0;
      capture_write <= 1'b0;

      if (!request_sync)
        request_low_seen <= 1'b1;

      case (access_state)
        CH_IDLE: begin
          if (request_sync && request_low_seen && !rst) begin
            request_low_seen <= 1'b0;
            access_state     <= CH_EXEC;
          end
        end

        CH_EXEC: begin
          snapshot_valid <= 1'b0;
          if (access_core) begin
            if (access_we && access_addr[3:0] == 4'h7)
              capture_write <= 1'b1;
            cross_ack    <= 1'b1;
            access_state <= CH_ACK;
          end else if (access_map) begin
            if (access_we && !access_high) begin
              map_write    <= 1'b1;
              cross_ack    <= 1'b1;
              access_state <= CH_ACK;
            end else begin
              access_state <= CH_MAP;
            end
          end else if (access_history && !access_we) begin
            if (access_high && snapshot_valid && !snapshot_tap && snapshot_index[6:0] == access_entry) begin
              cross_ack    <= 1'b1;
              access_state <= CH_ACK;
            end else begin
              hist_read    <= 1'b1;
              access_state <= CH_HISTORY;
            end
          end else if (access_tap && !access_we) begin
            if (access_high && snapshot_valid && snapshot_tap && snapshot_index == access_addr[8:1]) begin
              cross_ack    <= 1'b1;
              access_state <= CH_ACK;
            end else begin
              tap_read     <= 1'b1;
              access_state <= CH_TAP;
            end
          end else begin
            cross_ack    <= 1'b1;
            access_state <= CH_ACK;
          end
        end

        CH_MAP: begin
          if (map_port_free) begin
            if (access_we) begin
              map_write    <= 1'b1;
              cross_ack    <= 1'b1;
              access_state <= CH_ACK;
            end else begin
              access_state <= CH_MAP_DATA;
            end
          end
        end

        CH_MAP_DATA: begin
          cross_ack    <= 1'b1;
          access_state <= CH_ACK;
        end

        CH_HISTORY: begin
          if (hist_read_done) begin
            hist_read <= 1'b0;
            if (!access_high)
              snapshot_valid <= 1'b1;
            cross_ack    <= 1'b1;
            access_state <= CH_ACK;
          end
        end

        CH_TAP: begin
          if (tap_read_done) begin
            tap_read <= 1'b0;
            if (!access_high)
              snapshot_valid <= 1'b1;
            cross_ack    <= 1'b1;
            access_state <= CH_ACK;
          end
        end

        CH_ACK: begin
          if (!request_sync) begin
            cross_ack    <= 1'b0;
            access_state <= CH_IDLE;
          end
        end

        default: begin
          access_state <= CH_IDLE;
        end
      endcase
    end
  end

  // Request copy, response and snapshot
  always_ff @(posedge clk) begin
    if (access_state == CH_IDLE && request_sync && request_low_seen && !rst) begin
      access_we    <= cross_we;
      access_addr  <= cross_addr;
      access_wdata <= cross_wdata;
    end

    if (access_state == CH_EXEC) begin
      hist_index  <= access_entry;
      tap_address <= access_addr[8:1];
      if (access_map && access_we && !access_high)
        map_low_stage <= access_wdata;
      if (access_map && access_we)
        map_write_index <= access_entry;
      if (access_core)
        cross_rdata <= core_rdata;
      else if ((access_history || access_tap) && access_high)
        cross_rdata <= snapshot_high;
      else
        cross_rdata <= 32'b0;
    end

    if (access_state == CH_MAP_DATA)
      cross_rdata <= access_high ? map_rdata[63:32] : map_rdata[31:0];

    if (access_state == CH_HISTORY && hist_read_done) begin
      if (access_high) begin
        cross_rdata <= {hist_valid, 7'b0, hist_data[47:24]};
      end else begin
        cross_rdata    <= {{8{hist_data[23]}}, hist_data[23:0]};
        snapshot_high  <= {hist_valid, 7'b0, hist_data[47:24]};
        snapshot_tap   <= 1'b0;
        snapshot_index <= {1'b0, access_entry};
      end
    end

    if (access_state == CH_TAP && tap_read_done) begin
      if (access_high) begin
        cross_rdata <= {{8{tap_data[55]}}, tap_data[55:32]};
      end else begin
        cross_rdata    <= {{8{tap_data[23]}}, tap_data[23:0]};
        snapshot_high  <= {{8{tap_data[55]}}, tap_data[55:32]};
        snapshot_tap   <= 1'b1;
        snapshot_index <= access_addr[8:1];
      end
    end
  end

endmodule
