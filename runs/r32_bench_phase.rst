============================================================
r32: the testbench's clock-phase plan taken from both clocks
============================================================

In run r30 the testbench's ``capture,capture_rearm`` run failed at 832 ps on
the RTL and on both netlists, and coverage and mutants could not run. The
capture sweep plans each ``CAPTURE`` write so that the register request rises
at a ``ctrl_clk`` edge and is carried out a planned number of ``clk`` edges
after the send. It found that phase by counting ``clk`` edges modulo 4, which
is one ``ctrl_clk`` period only while ``clk`` runs at 1.0 ns. At 832 ps a
``ctrl_clk`` period is 4.81 ``clk`` periods, so the writes rose one to three
edges off their plan (review R69)::

    ERROR 35203.4 ns (edge 42312): CAPTURE write raised 719 edges after the send, planned 718
    ERROR 36791.4 ns (edge 44220): CAPTURE write raised 752 edges after the send, planned 753
    ERROR 38323.4 ns (edge 46062): CAPTURE write raised 737 edges after the send, planned 735
    BENCH FAIL: 30 errors in test capture_rearm

The order test at the end of ``overrun`` steps its four attempts through
``clk`` edges modulo 4 for the same reason. It passed at 832 ps, but only
because its first attempt happened to fall at a usable phase.

Fix
===

The testbench now counts modulo the phase cycle, the number of ``clk``
periods after which the edges of both clocks repeat their relative timing.
It is computed from both periods in ps (least common multiple over the
``clk`` period): 4 at 1.0 ns and 125 at 832 ps, which is 26 ``ctrl_clk``
periods. The order test starts attempt a at edge a of that cycle, so the
four attempts move their 3-edge window through six consecutive ``clk``
edges against ``ctrl_clk`` and one of them always finds a ``ctrl_clk``
edge that lands in it (*Wildebeest-MEAS specification*, section "Testbench
clock plan"). Every assertion stays, among them the check that each write
rose at its planned edge. This is the whole change against the testbench of
commit b366be3::

    diff --git a/tb/wildebeest_meas_tb.sv b/tb/wildebeest_meas_tb.sv
    index 1c69186..5a32ca0 100644
    --- a/tb/wildebeest_meas_tb.sv
    +++ b/tb/wildebeest_meas_tb.sv
    @@ -142,6 +142,23 @@ module wildebeest_meas_tb;
         end
       end
     
    +  // Phase cycle: the number of clk edges after which both clocks' edges repeat their relative
    +  // timing, the least common multiple of the periods in ps over the clk period (4 at 1.0 ns, 125
    +  // at 832 ps). Plans that must meet a given ctrl_clk phase count clk edges modulo this number.
    +  function automatic int phase_cycle_edges();
    +    longint clk_ps = longint'(clk_period * 1000.0);
    +    longint ctrl_ps = longint'(CTRL_PERIOD * 1000.0);
    +    longint divisor = clk_ps;
    +    longint rest = ctrl_ps;
    +    longint remainder;
    +    while (rest != 0) begin
    +      remainder = divisor % rest;
    +      divisor = rest;
    +      rest = remainder;
    +    end
    +    return int'(clk_ps / divisor * ctrl_ps / clk_ps);
    +  endfunction
    +
       always @(posedge clk) edge_count++;
     
       realtime edge_time = 0.0;
    @@ -3450,7 +3467,10 @@ module wildebeest_meas_tb;
         for (int attempt = 0; attempt < ORDER_ATTEMPTS && reached == 0; attempt++) begin
           // D in half 0 and Z in half 1, with D's timing giving Z's
           base = expected_report.size();
    -      while (edge_count % 4 != attempt) @(negedge clk);
    +      // Attempt a starts at edge a of the phase cycle, so each attempt moves the 3-edge window for
    +      // CTRL.enable by one clk period against ctrl_clk. The four windows then cover six consecutive
    +      // clk edges, and a ctrl_clk edge leads into one of them at 1.0 ns and at 832 ps.
    +      while (edge_count % phase_cycle_edges() != attempt) @(negedge clk);
           #(clk_period / 4.0);
           void'(tone_post(2, SEND_ACCEPT, 0));
           expect_occasion(2, occasions++);
    @@ -3947,7 +3967,7 @@ module wildebeest_meas_tb;
         // The send edge is chosen so that the request rises at a rising ctrl_clk edge
         send = edge_count + 8;
         if (offset != NO_WRITE)
    -      while ((send + offset) % 4 != request_phase) send++;
    +      while ((send + offset) % phase_cycle_edges() != request_phase) send++;
         while (edge_count < send) @(negedge clk);
         #(clk_period / 4.0);
         capture_send = send;
    @@ -4288,7 +4308,7 @@ module wildebeest_meas_tb;
         for (int e = 0; e < 96; e++)
           if (e != capture_entry && map_shadow[e][0] === 1'b1 && map_shadow[e][50:48] == map_shadow[capture_entry][50:48])
             write_map_entry(e, {map_shadow[e][63:1], 1'b0});
    -    request_phase = int'(reg_raised[reg_raised.size() - 1] % 4);
    +    request_phase = int'(reg_raised[reg_raised.size() - 1] % phase_cycle_edges());
     
         capture_plan.delete();
         capture_stage = STEP_CALM;

Runs
====

Each run below is the simulator's compiled testbench on the RTL of release
3.0, once with the old testbench (b366be3) and once with the new one
(1539cd1), from a Verilator build of each. The sweep points and the
``CAPTURE`` writes were counted in scratch copies of both testbenches with
one print added at the start of ``capture_measure`` and one at each
register write to ``CAPTURE``. Those copies are not committed, and at
1.0 ns their two prints came out in the same order, at the same edges.

.. list-table::
   :header-rows: 1

   * - run
     - old testbench, 1.0 ns
     - new testbench, 1.0 ns
     - old testbench, 832 ps
     - new testbench, 832 ps
   * - ``capture,capture_rearm``
     - pass
     - pass
     - fail, 30 errors
     - pass
   * - sweep points (measurements of the captured entry)
     - 34
     - 34
     - 32, the sweep stopped early
     - 35
   * - ``CAPTURE`` writes, arms included
     - 46
     - 46
     - 46
     - 50
   * - sweep writes judged against their edge
     - 25 (2 with the partner)
     - 25 (2 with the partner)
     - 0
     - 26 (2 with the partner)
   * - attempt that timed ``overrun``'s order test
     - second of four
     - second of four
     - first of four
     - third of four
   * - all 12 runs of the design file
     - pass
     - pass, each log equal line for line to the old one's
     - 11 pass
     - pass

At 1.0 ns the phase cycle is 4, so the new testbench makes exactly the old
one's choices, and the logs of all 12 runs are equal line for line. At
832 ps the register crossing takes 15 ``clk`` edges from the raise to the
write instead of 13, and the sweep, which searches for the edges at which
the outcome changes, takes one more step before the resource start. It
finds the same boundaries as at 1.0 ns: writes carried out from edge 750 on
meet the resource start, whose first tone read is at 753 and whose result
is at 1599.

The testbench still fails planted faults at 832 ps. ``make take-rule-bad``
fails its copy of the RTL with mutant 97 planted, and ``make
filter-codes-bad`` fails all six faulty copies of the coefficient decode::

    take-rule-bad: the take-rule check fails the faulty copy as it should
    filter-codes-bad: the filter_codes test fails all 6 faulty copies as it should

The sign-off run r33 then ran every testbench run at 832 ps on the RTL and
both netlists, coverage and the mutants. The mutant run at 832 ps gave each
of the 56 mutants the verdict that the run at 1.0 ns gave it (run record
r33).

Not run: the new testbench at 1.0 ns on netlists, since release 3.0 has no
netlist timed at 1.0 ns, and release 2.2 at its own commit, whose testbench
is the old one.
