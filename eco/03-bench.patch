diff --git a/tb/wildebeest_meas_tb.sv b/tb/wildebeest_meas_tb.sv
index 0b079c2..1c69186 100644
--- a/tb/wildebeest_meas_tb.sv
+++ b/tb/wildebeest_meas_tb.sv
@@ -22,7 +22,8 @@ module wildebeest_meas_tb;
 
   // Case storage
   localparam int MAX_SETUP     = 1024;
-  localparam int MAX_OCCASIONS = 16;
+  localparam int MAX_OCCASIONS = 48;
+  localparam int MAX_WRITES    = 64;
   localparam int MAX_REPORTS   = 1024;
   localparam int BEATS         = 512;
 
@@ -230,6 +231,16 @@ module wildebeest_meas_tb;
     return value;
   endfunction
 
+  // Filter coefficient k of a KCOEF code. Codes 12 and 14, which the network never sends, carry fc17
+  // and fc19.
+  function automatic int filter_k(int code);
+    case (code)
+      12:      return 17;
+      14:      return 19;
+      default: return code;
+    endcase
+  endfunction
+
   //--------------------------------------------------------------------------
   // Case files
   //--------------------------------------------------------------------------
@@ -241,11 +252,13 @@ module wildebeest_meas_tb;
   logic [63:0] case_reports [0:MAX_REPORTS-1];
   logic [63:0] case_taps    [0:255];
   logic [63:0] case_history [0:95];
+  logic [51:0] case_writes  [0:MAX_WRITES-1];
   int          case_setup_count    = 0;
   int          case_occasions      = 0;
   int          case_report_count   = 0;
   bit          case_capture        = 1'b0;
   int          case_history_count  = 0;
+  int          case_write_count    = 0;
   int          report_occasion     [0:MAX_REPORTS-1];
   int          occasion_first_report [0:MAX_OCCASIONS];
 
@@ -272,21 +285,25 @@ module wildebeest_meas_tb;
     case_report_count  = case_meta[2];
     case_capture       = case_meta[3][0];
     case_history_count = case_meta[4];
+    case_write_count   = $isunknown(case_meta[5]) ? 0 : case_meta[5];
     if ($isunknown(case_meta[4]) || case_setup_count > MAX_SETUP || case_occasions > MAX_OCCASIONS ||
-        case_report_count > MAX_REPORTS || case_occasions < 1) begin
+        case_report_count > MAX_REPORTS || case_occasions < 1 || case_write_count > MAX_WRITES) begin
       fail($sformatf("case %s: meta.hex is malformed or larger than the bench holds", name));
       finish_run();
       return;
     end
     foreach (case_setup[i]) case_setup[i] = 'x;
     foreach (case_reports[i]) case_reports[i] = 'x;
+    foreach (case_writes[i]) case_writes[i] = 'x;
     $readmemh({folder, "setup.hex"}, case_setup);
     $readmemh({folder, "occasions.hex"}, case_beats);
     if (case_report_count > 0) $readmemh({folder, "reports.hex"}, case_reports);
     if (case_capture) $readmemh({folder, "taps.hex"}, case_taps);
     if (case_history_count > 0) $readmemh({folder, "history.hex"}, case_history);
+    if (case_write_count > 0) $readmemh({folder, "writes.hex"}, case_writes);
     if ($isunknown(case_setup[case_setup_count-1]) ||
         (case_report_count > 0 && $isunknown(case_reports[case_report_count-1])) ||
+        (case_write_count > 0 && $isunknown(case_writes[case_write_count-1])) ||
         $isunknown(case_beats[case_occasions*BEATS-1])) begin
       fail($sformatf("case %s: a file is shorter than meta.hex says", name));
       finish_run();
@@ -306,9 +323,9 @@ module wildebeest_meas_tb;
       for (int j = case_report_count - 1; j >= 0; j--)
         if (report_occasion[j] >= o) occasion_first_report[o] = j;
     end
-    note($sformatf("case %s: %0d setup writes, %0d occasions, %0d reports, capture %0d, history %0d",
+    note($sformatf("case %s: %0d setup writes, %0d occasions, %0d reports, capture %0d, history %0d, %0d writes between occasions",
                    name, case_setup_count, case_occasions, case_report_count, case_capture,
-                   case_history_count));
+                   case_history_count, case_write_count));
   endtask
 
   // Shadow of what software wrote
@@ -1793,11 +1810,29 @@ module wildebeest_meas_tb;
 
   task automatic send_occasions(int first, int count, int pace);
     for (int o = first; o < first + count; o++) begin
+      apply_case_writes(o);
       wait_for_free_half(o, pace);
       send_occasion(o, SEND_ACCEPT, o == 0 ? 0 : -1);
     end
   endtask
 
+  // Register writes of the case before occasion o, made once the occasions before it are reported and
+  // the engine is idle. Software changes KCOEF only while CTRL.enable is 0.
+  task automatic apply_case_writes_body(int occasion);
+    bit due = 1'b0;
+    for (int i = 0; i < case_write_count; i++)
+      if (int'(case_writes[i][51:44]) == occasion) due = 1'b1;
+    if (!due) return;
+    wait_reports(occasion_first_report[occasion], 4000 + 1400 * occasion_first_report[occasion]);
+    wait_halves_free(8000);
+    for (int i = 0; i < case_write_count; i++) begin
+      if (int'(case_writes[i][51:44]) != occasion) continue;
+      if (case_writes[i][43:32] == ADDR_KCOEF && ctrl_shadow[0] !== 1'b0)
+        fail($sformatf("the case writes KCOEF before occasion %0d with CTRL.enable set", occasion));
+      reg_write(case_writes[i][43:32], case_writes[i][31:0]);
+    end
+  endtask
+
   // Map entries 96 to 127 are never measured, so the bench keeps its own there
   localparam int SPARE_ENTRY = 127;
   localparam logic [31:0] SPARE_LOW  = 32'h5A3C_0F01;
@@ -2350,6 +2385,23 @@ module wildebeest_meas_tb;
     history_busy = 1'b0;
   end
 
+  bit   writes_busy = 1'b0;
+  event writes_called;
+  int   writes_occasion;
+
+  task automatic apply_case_writes(int occasion);
+    writes_occasion = occasion;
+    writes_busy     = 1'b1;
+    -> writes_called;
+    wait (!writes_busy);
+  endtask
+
+  initial forever begin
+    if (!writes_busy) @(writes_called);
+    apply_case_writes_body(writes_occasion);
+    writes_busy = 1'b0;
+  end
+
   bit   restart_busy = 1'b0;
   event restart_called;
 
@@ -2935,6 +2987,121 @@ module wildebeest_meas_tb;
     if (case_history_count > 0) check_history();
   endtask
 
+  // The filter_codes case, one occasion at a time. The bench follows F_rsrp of every entry from the
+  // rsrp_now of its reports with its own arithmetic, and compares it with each report and with the
+  // history after every occasion. For every code, some update must give another F under the k of each
+  // other code and under k = code, which release 2.1 took.
+  localparam int FILTER_CODE_UPDATES = 4;
+
+  longint filter_tracked [int];
+  int     filter_updates [16];
+  bit     filter_apart [16][20];
+
+  // Follows one report and returns the F_rsrp that the history must hold, or 0 with ok clear when the
+  // entry has no filter to compare
+  function automatic longint follow_filter(logic [63:0] report, int code, output bit ok);
+    int     entry = int'(report[63:57]);
+    longint state = filter_tracked.exists(entry) ? filter_tracked[entry] : 0;
+    ok = 1'b0;
+
+    // A missed detection leaves F alone, and a first one leaves the entry without a filter
+    if (report[15:0] == 16'h8000 && report[52]) begin
+      filter_tracked.delete(entry);
+      return 0;
+    end
+    if (!report[52] && !filter_tracked.exists(entry)) begin
+      fail($sformatf("entry %0d reports an update before any first report", entry));
+      return 0;
+    end
+    if (report[52]) begin
+      filter_tracked[entry] = longint'($signed(report[15:0])) <<< 8;
+    end else if (report[15:0] != 16'h8000) begin
+      filter_tracked[entry] = filter_step(state, report[15:0], code);
+      filter_updates[code]++;
+      for (int k = 0; k < 20; k++)
+        if (filter_step_k(state, report[15:0], k) != filter_tracked[entry]) filter_apart[code][k] = 1'b1;
+    end
+    ok = 1'b1;
+    return filter_tracked[entry];
+  endfunction
+
+  // KCOEF codes whose step from state gives value
+  function automatic string codes_that_fit(longint state, logic [15:0] measured, longint value);
+    string fits = "";
+    for (int code = 0; code < 16; code++)
+      if (value == filter_step(state, measured, code)) fits = {fits, $sformatf(" %0d", code)};
+    return fits == "" ? " none" : fits;
+  endfunction
+
+  // One loop of 320 steps over every code and k, so that the simulator does not unroll it
+  // into the test's code, which it made 2.8 MB of C++ longer
+  function automatic void judge_filter_codes();
+    string counts = "";
+    int    code;
+    int    k;
+    for (int i = 0; i < 16 * 20; i++) begin
+      code = i / 20;
+      k = i % 20;
+      if (k == 0) begin
+        counts = {counts, $sformatf(" %0d", filter_updates[code])};
+        if (filter_updates[code] < FILTER_CODE_UPDATES)
+          fail($sformatf("code %0d filtered %0d updates, expected %0d at least", code, filter_updates[code],
+                         FILTER_CODE_UPDATES));
+      end
+      if (k != 16 && k != 18 && k != filter_k(code) && !filter_apart[code][k])
+        fail($sformatf("no update with code %0d (k = %0d) gives another F_rsrp with k = %0d", code,
+                       filter_k(code), k));
+    end
+    note($sformatf("filter_codes: updates of codes 0 to 15:%s", counts));
+  endfunction
+
+  task automatic test_filter_codes();
+    int          rewrites = 0;
+    int          entry;
+    int          layer;
+    int          code;
+    bit          ok;
+    longint      state;
+    longint      expected;
+    logic [63:0] report;
+    logic [31:0] data;
+    start_case("filter_codes", READY_RANDOM, 0);
+    for (int i = 0; i < case_write_count; i++)
+      if (case_writes[i][43:32] == ADDR_KCOEF) rewrites++;
+    if (rewrites == 0) fail("the filter_codes case never rewrites KCOEF between occasions");
+    filter_tracked.delete();
+    filter_updates = '{default: 0};
+    filter_apart = '{default: '{default: 1'b0}};
+
+    for (int o = 0; o < case_occasions && bench_errors() == 0; o++) begin
+      send_occasions(o, 1, PACE_LOAD);
+      wait_reports(occasion_first_report[o + 1], 8000);
+      wait_edges(100);
+      layer = int'(case_beats[o * BEATS][142:140]);
+      code = int'(kcoef_shadow[4 * layer +: 4]);
+      for (int j = occasion_first_report[o]; j < occasion_first_report[o + 1] && j < report_value.size(); j++) begin
+        report = report_value[j];
+        entry = int'(report[63:57]);
+        state = filter_tracked.exists(entry) ? filter_tracked[entry] : 0;
+        expected = follow_filter(report, code, ok);
+        if (!ok) continue;
+        if (report[31:16] !== 16'(saturate16(round_shift(expected, 8))))
+          fail($sformatf("occasion %0d: entry %0d on layer %0d with code %0d (k = %0d) reports rsrp %0d, expected %0d",
+                         o, entry, layer, code, filter_k(code), $signed(report[31:16]), saturate16(round_shift(expected, 8))));
+        reg_read(ADDR_HISTORY + 12'(2 * entry), data);
+        if (sign_extend(64'(data), 32) != expected)
+          fail($sformatf("occasion %0d: entry %0d on layer %0d with code %0d (k = %0d) holds F_rsrp 0x%08h, expected 0x%08h (codes that fit:%s)",
+                         o, entry, layer, code, filter_k(code), data, 32'(expected),
+                         report[52] ? " none" : codes_that_fit(state, report[15:0], sign_extend(64'(data), 32))));
+      end
+    end
+    if (bench_errors() > 0) return;
+    finish_case();
+    check_history();
+    judge_filter_codes();
+    note($sformatf("filter_codes: %0d KCOEF rewrites between occasions", rewrites));
+  endtask
+
   task automatic test_basic();
     run_case("basic", READY_RANDOM, 10, PACE_LOAD);
     if (case_history_count > 0) check_history();
@@ -3342,8 +3509,9 @@ module wildebeest_meas_tb;
   //--------------------------------------------------------------------------
 
   // Filter step of one report, to find the measurements that a restart could have reported
-  function automatic void restart_candidates(logic [15:0] previous, logic [15:0] filtered, int k);
+  function automatic void restart_candidates(logic [15:0] previous, logic [15:0] filtered, int code);
     int c [4] = '{32768, 27554, 23170, 19484};
+    int k = filter_k(code);
     longint state = longint'($signed(previous)) <<< 8;
     longint updated;
     sinr_allowed.delete();
@@ -4516,12 +4684,16 @@ module wildebeest_meas_tb;
   // Occasions and the coefficient at a register reset
   //--------------------------------------------------------------------------
 
-  // Filter step of F_rsrp (Q8.16) for a measurement M (Q8.8)
-  function automatic longint filter_step(longint state, logic [15:0] measured, int k);
+  // Filter step of F_rsrp (Q8.16) for a measurement M (Q8.8), by k and by KCOEF code
+  function automatic longint filter_step_k(longint state, logic [15:0] measured, int k);
     int c [4] = '{32768, 27554, 23170, 19484};
     return state + round_shift(((longint'($signed(measured)) <<< 8) - state) * c[k & 3], 15 + (k >> 2));
   endfunction
 
+  function automatic longint filter_step(longint state, logic [15:0] measured, int code);
+    return filter_step_k(state, measured, filter_k(code));
+  endfunction
+
   localparam int RESET_AT_FULL  = 0;
   localparam int RESET_AT_START = 1;
 
@@ -4752,9 +4924,9 @@ module wildebeest_meas_tb;
       expected = report[15:0] == 16'h8000 ? state[j] : filter_step(state[j], report[15:0], runs ? k_old : k_next);
       if (sign_extend(64'(data), 32) != expected) begin
         string fits = "";
-        for (int k = 0; k < 16; k++)
-          if (sign_extend(64'(data), 32) == filter_step(state[j], report[15:0], k)) fits = {fits, $sformatf(" %0d", k)};
-        fail($sformatf("%s: entry %0d filtered to F_rsrp 0x%08h, expected 0x%08h with k = %0d (k that fit:%s)", what,
+        for (int code = 0; code < 16; code++)
+          if (sign_extend(64'(data), 32) == filter_step(state[j], report[15:0], code)) fits = {fits, $sformatf(" %0d", code)};
+        fail($sformatf("%s: entry %0d filtered to F_rsrp 0x%08h, expected 0x%08h with code %0d (codes that fit:%s)", what,
                        entry, data, 32'(expected), runs ? k_old : k_next, fits == "" ? " none" : fits));
       end
     end
@@ -5643,6 +5815,7 @@ module wildebeest_meas_tb;
       "leak_half_tap": test_leak_half_tap();
       "capture":       test_capture();
       "filter":        test_filter();
+      "filter_codes":  test_filter_codes();
       "basic":         test_basic();
       "core_reset":    test_core_reset();
       "ctrl_reset":    test_ctrl_reset();
@@ -5740,6 +5913,8 @@ module wildebeest_meas_tb;
     foreach (case_beats[i]) case_beats[i] = 'x;
     foreach (case_taps[i]) case_taps[i] = 'x;
     foreach (case_history[i]) case_history[i] = 'x;
+    foreach (case_writes[i]) case_writes[i] = 'x;
+    case_write_count = 0;
     clear_map_shadow();
     held_low = '0;
     kcoef_shadow = '0;
