=============
Design review
=============

The plan was reviewed twice before design work, each time by reviewers who
had only the requirements and the plan. They worked concrete cases through it
and reported the faults that they could show. Every fault of those two
reviews was fixed in the plan, and no requirement was eased. A third review
covered the tone row that replaced the first floorplan, and a fourth the
changes of release 1.1. In every table the
last column names the bench run, assertion, script or flow check that covers
the case.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The next resource's load overwrites the working buffer while the
       threshold pass still reads it. Taps sit at bit-reversed addresses, so
       the first 25 load groups destroy 50 of the 128 signal taps, tap 0
       among them.
     - The noise sum is formed on the free multipliers of the last forward
       stage, and the threshold pass reads the taps in the next load's write
       order.
     - Bench assertion on the working-buffer log (no word written twice
       without a read between), run ``workload`` with back-to-back
       uncancelled resources at D = 128. ``scripts/wb_map_check.py``.
   * - R2
     - high
     - A cancelled resource needs a threshold pass, a full inverse and the
       write-back drain, at least 551 cycles against the 512 allowed.
     - Thresholding happens as the first inverse stage reads the taps, which
       leaves that stage a copy, so it is fused with the second. The inverse
       takes 448 cycles plus the drain. The reference register is doubled.
     - ``FIGURE cancel_cycles`` of run ``workload`` against the goal of 512.
       Run ``cancel``.
   * - R3
     - high
     - A path at half a tap of delay leaks into taps 254 and 255, which sit
       in the noise window, and the floor reads 13 dB high (15 dB at stride
       12).
     - The window ends a guard of G taps short of tap 255, and those taps
       count as signal.
     - Model case ``leak_half_tap`` at strides 4 and 12, run in the bench
       run of the same name.
   * - R4
     - medium
     - While an occasion arrives, every load group needs one bank that
       ingress is writing, so a whole-engine stall stops the load for the
       whole burst.
     - The load reads through a reorder window of eight estimates and waits
       only for the busy word. The write-back stalls by the cycle.
     - Run ``workload`` with occasions arriving during loads and
       cancellations, ``FIGURE ingress_stall_cycles``.
   * - R5
     - high
     - Clock gates close on idle units, and every flop resets synchronously,
       so a core reset in a ``tone_valid`` gap never clears the ingress
       counters.
     - Every gate is forced open while its domain's reset is asserted.
     - Run ``core_reset`` (reset inside a ``tone_valid`` gap). Four-state
       simulation from an unknown start.
   * - R6
     - medium
     - A core reset between the core's acknowledge and ``reg_if`` sampling
       it clears the held response, and the read completes with cleared
       data.
     - The core's half of the handshake is not on the core reset.
     - Run ``core_reset`` (a reset in each phase of a register read, then an
       access in the first cycle after the reset).
   * - R7
     - medium
     - A ``ctrl_clk`` reset clears only ``reg_if``. The core still holds an
       access and later acknowledges it, so the next access completes with
       the old response.
     - ``ctrl_rst_n`` is synchronized into ``clk`` and clears the core's half
       of the handshake. The core copies address, data and direction when it
       accepts a request.
     - Run ``ctrl_reset`` (reset while an access waits, then an access in
       the first cycle after it).
   * - R8
     - high
     - A 10 um channel between tone columns leaves 6 um rows, under the
       14 um rule, yet the registers of six macros can only sit there.
     - Channel 1 is 18 um wide, with 14 um rows.
     - ``make check-floorplan`` (row length beside macros, keep-outs) and the
       sign-off placement check, which passes in run r06.
   * - R9
     - high
     - M6 and M8 are both horizontal and there were no M7 straps, so the M9
       supply pins had no path down to the rails or the macros.
     - M7 straps join M6 to M8 at the cut pitches of the sign-off notes.
     - ``make check-floorplan`` (grid layers). Sign-off grid and ir checks,
       which pass in run r06 (1.44% drop, estimate).
   * - R10
     - medium
     - The read and write-back buses cross tone columns 2 and 3, where M4 is
       obstructed and M5 and M7 run vertically, so a bus record listing M4
       could never match.
     - The bus plan records M6 over the columns, with tracks reserved.
     - ``make bus-plan`` on the routed design of run r06 (stage slack and
       run lengths; the layers themselves are not measured yet).

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - ``reset_sync`` asserts asynchronously and drives synchronous resets
       directly. Falling just before an edge, it can clear the address flops
       of a held map write while the write flop stays set, so entry 0 is
       written instead of entry 37.
     - Each ``reset_sync`` output passes through two ordinary flops of its
       clock, and only that signal resets logic, opens clock gates and
       blocks ports.
     - Runs ``core_reset`` and ``ctrl_reset`` (access dropped whole). The
       sign-off crossings check (reset scheme) passes in run r06.
   * - S2
     - high
     - The tone buffer holds two occasions and ingress has no back-pressure,
       so a third occasion overwrites the half still being measured when
       measurement is slow or reports are held.
     - Each half is owned until its last resource ends. An occasion that
       finds no free half is dropped whole and counted in
       ``OVERRUN_COUNT``.
     - Run ``overrun``.
   * - S3
     - high
     - Zeroing every tap from the maximum delay up discards the 9.5% of a
       half-tap path's energy that leaks before tap 0, so cancellation
       leaves a residue only 10 dB down and RSRP reads 0.4 dB low.
     - A guard of G taps before tap 0 is kept as signal, with D + G at most
       128, so each pair t, t + 128 still has at most one non-zero tap.
     - Model case ``cancel`` and run ``cancel``. Model case
       ``leak_half_tap``.
   * - S4
     - high
     - A rewritten map entry inherits the previous cell's filter history,
       so the first report of the new cell can be 30 dB off. History in an
       SRAM is also random after power-up.
     - A valid bit per entry, cleared by a core reset and by any write to
       the entry. With the bit clear the filter loads F = M.
     - Model case ``filter``, run ``registers`` (map write to an entry in
       use), run ``core_reset``.
   * - S5
     - high
     - Nothing decides which resources on shared tones are the strongest
       before they are estimated, so the weaker one can be measured first
       under full interference.
     - Before each occasion the sequencer picks, per group, the member with
       the largest stored filtered RSRP as leader. Leaders are measured and
       cancelled first.
     - Model case ``cancel`` with the stronger resource at the higher map
       index. Run ``cancel``.
   * - S6
     - medium
     - Consecutive cancelled resources overwrite the tap store long before
       software, at 16 ns per access, can read 128 taps.
     - Software arms a capture for one resource. The store is written once
       and held until software arms again.
     - Run ``capture``.

Review of the tone row
======================

The west tone field did not route at the 52% outline (run record r04). The
floorplan, tone buffer and bus plan sections of the specification were
rewritten for a row of tone banks along the north edge, with the bank logic in
the channels between the banks of each pair. R11 to R13 come from the review
of the revised plan. R14 to R25 come from a reviewer who had only the
requirements and the revised sections, and are given in the reviewer's order.
No requirement was eased. Where the fix is a correction, the section named is
that of *Wildebeest-MEAS specification*.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R11
     - low
     - Four pin-facing pairs with 14 um channels take 205.76 um plus halos.
       The core at the r04 outline is 219.24 um and may shrink, which leaves
       the report path 4 to 5 um at the east end.
     - The row takes the full core width (channels of 17.12 um at the frozen
       outline). The report pins sit over the east end of the row, and the
       report path crosses bank 7 on M5 and M7. Sections "Tone row" and
       "Pins".
     - ``make check-floorplan`` in CI. The report port budgets at sign-off.
   * - R12
     - low
     - A channel holds at least 581 flops plus selects and adders, up to 65%
       of its rows, above the placement density.
     - The channel estimate (653 flops) is stated, and the channels open on
       the main field to the south. Section "Channel density".
     - ``make channel-density`` on the placed and routed layouts of run r08.
       The routed congestion of r08.
   * - R13
     - low
     - The strip above the row has about 276 horizontal tracks on M4 and M6
       for a tone bus that needs up to 217.
     - The tone bus may also take M6 over the banks, and the bus plan
       records the layers it uses. Section "Tracks in the strip".
     - ``make bus-plan`` on the routed design, which reports each bus by
       layer.
   * - R14
     - high
     - Read as written, the half is released two edges after the last
       resource's history write, while the last resource, a cancelled one,
       still writes the half back. Without a history write the half is never
       released.
     - A half is released only when no resource of the occasion is in
       flight and the canceller, the transform and the filter are idle, with
       or without a history write. Section "Occasions and the tone buffer".
     - Run ``lone_leader``.
   * - R15
     - medium
     - The write-back takes a group only when both of its channels are free
       in the same cycle. Under a full-rate occasion that is at most one group
       in two cycles, up to about 64 lost cycles for a whole write-back.
     - No change. The loss is counted in ``FIGURE ingress_stall_cycles``,
       apart from ``cancel_cycles``, and bounded at about 64 cycles for a
       full-rate burst. Section "Bank conflicts".
     - Run ``workload`` (figures). Run ``wb_offset``.
   * - R16
     - medium
     - Nothing says which wins a bank's access register when a returning
       write-back word and a new read meet.
     - The returning word wins. A bank takes a new write-back read only while
       its read register holds no waiting word and fewer than two write-back
       reads are outstanding. ``wb_idle`` is combinational, and no load
       overlaps a write-back. Section "Bank conflicts".
     - Runs ``wb_offset`` and ``cancel``.
   * - R17
     - high
     - Read literally, a start beat in the four cycles after beat 511 finds
       the half still filling and abandons a complete occasion.
     - The occasion closes when beat 511 passes the port register, so a
       start beat in the next cycle opens a new occasion. Section "Occasions
       and the tone buffer".
     - Run ``back_to_back``.
   * - R18
     - medium
     - The repeater runs of 131 um on the two round trips and the queue head
       stage exceed the 121 um limit, and the broadcasts to four channels
       carry about 360 um of wire a bit.
     - Three repeaters on each round trip (261 um, slack 358 ps), two on the
       queue head stage (131 um, slack 429 ps), and a branch repeater at the
       foot of each channel. Section "Stage budgets".
     - ``make bus-plan`` on the routed design.
   * - R19
     - medium
     - The report output budget leaves out the clock insertion at the report
       port register.
     - The reference of the port delays is stated, and the report port
       register's offset from it and the clock derates are budgeted, with
       the insertion of r06 (265 ps) until r08 measures it. Section "Pins".
     - Sign-off setup at the ports.
   * - R20
     - medium
     - The outline rested on the netlist before the channel split, with
       109 um2 of headroom.
     - The outline comes from the frozen netlist, 222.75 x 148.50 um, with
       197 um2 of headroom under the die-area ceiling. Section "Outline".
     - The floorplan stage's outline report. The die-area test of
       ``make check-floorplan``.
   * - R21
     - low
     - The reset table does not list the new stations.
     - The valid bits that the core reset clears in the tone path are
       listed. Section "Clocks and resets".
     - Run ``core_reset``. Four-state simulation.
   * - R22
     - medium
     - The busiest level of a channel carries about 675 nets on 713 vertical
       tracks when the access and bank write registers sit at the channel
       head.
     - No change. Placement decides where the registers go. Section "Tracks
       in the tone row".
     - Global and detailed route of run r08.
   * - R23
     - low
     - At the fast corner each SRAM input needs about five hold buffers, not
       two to four.
     - Five buffers an SRAM input, about 17 um2 more in each channel and
       150 ps in the stage budgets. Section "Clock tree".
     - Hold repair of the routed run. Sign-off hold at FF.
   * - R24
     - low
     - "Banks on the 2.16 um grid" holds in y only, and the working-buffer
       columns are 0.08 um apart, neither abutting nor 8 um apart.
     - The bottom edges are on the grid, and a gap under two halos counts as
       abutting. Sections "Tone row" and "Halos, channels and rows".
     - ``make check-floorplan`` (tone banks and working-buffer columns back
       to back). The 2.16 um grid of the bottom edges is not covered yet.
   * - R25
     - low
     - The clock tree section put the ``clk`` pin east of the tone field and
       gave about 8,000 sinks.
     - The pin is at the middle of the south edge. The sinks are 10,948 of
       the 11,070 registers, 19 SRAM clock pins and three gates.
       Section "Clock tree".
     - Clock tree report of run r08.

Review of release 1.1
=====================

Release 1.1 changes the behaviour that software and the L1 controller see in
five places (section "Changes from release 1.0" of *Wildebeest-MEAS
specification*). One reviewer, who had only the requirements and the changed
sections of the specification and of *Wildebeest-MEAS interface*, worked
cases through them and reported R27 to R34. The fix column says what the
release does. Where it is a correction of the documents alone, the RTL
already behaved as the corrected text says.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R27
     - high
     - A crossing read is carried out and acknowledged by the core when
       ``ctrl_rst_n`` falls. The core's half of the handshake clears its
       response word two to three ``clk`` edges later, before the first
       ``ctrl_clk`` edge, and ``reg_if`` then completes the read with the
       cleared word.
     - The documents were wrong. The response word has no reset in the RTL,
       so an acknowledge at the first edge completes the access with its
       data, and from the second edge there is no acknowledge. Sections
       "Clocks and resets" and interface "Register port".
     - Run ``core_reset,ctrl_reset,ctrl_reset_edges``
       (``ctrl_reset_edges`` checks the data of an acknowledge at the first
       edge).
   * - R28
     - high
     - Beats that come two at a time with a gap of one cycle block each
       write-back group at the head of the queue until the gap, so the
       write-back takes a group every third cycle and a cancelled resource
       takes about 598 cycles, against the 512 of the target and the 534
       that the limitations listed.
     - No fix in this release, because the split acceptance that would hold
       the loss to the bank-cycle bound is not local to the tone channels.
       The miss is listed with the worst case over beat patterns. Section
       "Known limitations".
     - Run ``cancel,saturate,cancel_worst`` (``FIGURE
       cancel_worst_cycles``, full rate and gapped patterns). Listed miss
       in the README.
   * - R29
     - medium
     - A re-arm for the next resource lands while the last taps of the
       running pass still arrive. The text let the running pass's result
       set ``full`` for the newly armed resource.
     - Only the result whose index matches the started capture sets
       ``full``. Section "Capture".
     - Run ``capture,capture_rearm`` (re-arm for the next resource).
   * - R30
     - medium
     - A ``ctrl_clk`` reset clears ``KCOEF`` while the core still sees
       ``CTRL.enable`` for two ``clk`` edges, so an occasion can start and
       sample the coefficient as it changes.
     - No RTL change, because the case is release 1.0's and outside the
       ECO. The software rule that avoids it is listed. Section "Known
       limitations".
     - Not driven by the testbench. Listed.
   * - R31
     - medium
     - With ``CTRL.enable`` clear, the text could be read as letting an early
       start beat have no effect, so that the beats of the next occasion
       fill the open half.
     - The RTL dropped such a start beat, so the half did fill with two
       occasions. Patch 05 lets a start beat abandon an open occasion and
       count in ``FRAME_ERRORS`` whether or not ``CTRL.enable`` is set. Only
       opening an occasion needs the enable. Section "Occasions and the
       tone buffer".
     - Run ``overrun,occasion_half,abandon_enable``.
   * - R32
     - medium
     - A register reset drops the second read of a pair, and its repeat no
       longer follows its partner, so it reads the SRAM and can mix two
       filter updates.
     - A register reset ends a pair read, and software starts the pair
       again from ``HISTORY_RSRP`` or ``TAP_I``. Interface section
       "Register map".
     - Software rule, not driven by the testbench.
   * - R33
     - low
     - A ``CAPTURE`` write with ``arm`` clear could be read as moving the
       arming to the resource written or as leaving the field alone.
     - Every ``CAPTURE`` write writes bits 6:0, and one with ``arm`` clear
       keeps the arming. Interface section "Register map".
     - Run ``registers`` (write 0x5, read 0x105) and run
       ``capture,capture_rearm``.
   * - R34
     - low
     - The ``rst_n`` row said only that the core leaves reset four edges
       after the rise, so a start beat at the fourth edge could be read
       either way.
     - The row gives the edges after the rise, with the first edge that
       samples ``tone_valid``. Interface section "Outcomes where requests
       meet".
     - Run ``core_reset,ctrl_reset,ctrl_reset_edges`` (a beat and an access
       in the first cycle after the reset).

Review of release 2.0
=====================

Release 2.0 changes the tone path, the transform's load input and the
register reset (section "Changes from release 1.1" of *Wildebeest-MEAS
specification*). One reviewer, who had only the requirements and the changed
sections of the specification and of *Wildebeest-MEAS interface*, worked
cases through them and reported R35 to R44. The fix column says what the
release does.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R35
     - high
     - A pulse on ``ctrl_rst_n`` from 1 to 3 ns, between ``ctrl_clk`` edges
       at 0 and 4 ns. ``reg_if`` is still out of reset at 4 ns, takes a
       ``CTRL`` write there and acknowledges it at 8 ns, where the
       asynchronous mask has already opened again. The master retires the
       write, and the reset clears ``CTRL`` at 12 ns.
     - The port is masked by ``rst_early``, a flop of ``ctrl_clk`` that is
       high from F1 until the reset has cleared the port, so an
       acknowledge raised in a short reset never reaches the port. Sections
       "Clocks and resets" and interface "Register port".
     - Run ``core_reset,ctrl_reset,ctrl_reset_edges,ctrl_reset_kcoef,ctrl_reset_short``
       (accesses in flight at F1 to F4, and local and crossing accesses
       taken at F1 of pulses of 2 ns and 0.5 ns).
   * - R36
     - high
     - The asynchronous mask cut ``reg_ack`` and ``reg_rdata`` at different
       times inside the master's input window, so an acknowledge raised
       before the fall could complete with wrong data or leave the master
       metastable. The path from ``ctrl_rst_n`` to the port also had no
       time left in the cycle.
     - The mask is a flop, so the port changes only after ``ctrl_clk``
       edges, and the path from the reset port to a signal port and its
       exception are gone. An acknowledge raised before the fall completes
       cleanly at F1.
     - Sign-off's ``sdc``, ``constrained`` and ``exceptions`` checks. Run
       ``ctrl_reset_edges``.
   * - R37
     - medium
     - In a short register reset ``u_rst_handshake`` released the enable
       hold before ``reg_if`` had cleared ``CTRL``, so a ``CTRL`` write
       carried out at F2 could reach the core and start an occasion while
       ``KCOEF`` cleared.
     - ``reg_if``'s own reset, through a ``sync_2ff``, also sets the hold,
       and the hold clears only when that reset ends, after ``CTRL`` has
       cleared. Setting wins over clearing. Section "Clocks and resets".
     - Runs ``ctrl_reset_kcoef`` (start beats and full halves around edge
       f) and ``ctrl_reset_short`` (a ``CTRL`` write at F1 of a short
       pulse, which failed with a hold that cleared on the enable alone).
   * - R38
     - high
     - Start beats in quick succession wrote pair 0 in every cycle. A load
       then lagged by up to 43 cycles and a run of 40 start beats cost a
       write-back 41 cycles, so both budgets broke under a pattern that the
       tone interface allows.
     - Ingress writes its beats into the pairs in turn, from a count of
       written beats, and each half keeps the rotation of its start beat.
       No pattern then writes a pair twice in four cycles. Section "Tone
       bank map".
     - ``make map-check`` (ingress sequences and ``--broken rotation``).
       Runs ``cancel,saturate,cancel_worst`` (start beats in quick
       succession) and ``back_to_back,lone_leader,wb_offset,wb_tail`` (40
       start beats, held to the budget).
   * - R39
     - medium
     - The rule that allowed ``KCOEF`` to change while ``STATUS[4]`` was 0
       and no half was full could not be kept, because a half can turn
       full a few nanoseconds after ``STATUS`` is read.
     - ``KCOEF`` may change only while ``CTRL.enable`` is 0. Interface
       section "Register map".
     - Software rule. The testbench writes ``KCOEF`` only with the enable
       clear.
   * - R40
     - medium
     - "Outcomes where requests meet" and "Changes from release 1.0" still
       described release 1.1's register reset.
     - Both rewritten, and a table of changes from release 1.1 added.
     - The documents.
   * - R41
     - low
     - The bank-cycle bound solved ``L = ceil((67 + L) / 4)``, which gives
       23, not 22, and reused the symbol of the load's lag.
     - Derived from each pair's span of 66 cycles, with a symbol of its
       own. Section "Cycles lost to ingress".
     - Unit runs of the write-back at the full rate (22 cycles).
   * - R42
     - low
     - The cancelled figure left out the first group's own lag after the
       idle wait, and its base of 470 cycles was not derived.
     - The figure is taken from the testbench's worst cases, which include
       both, and the schedule gives the transform's part. Section "Resource
       cycles" and *Wildebeest-MEAS*, section "Targets and results".
     - Runs ``workload`` and ``cancel,saturate,cancel_worst``
       (``FIGURE cancel_cycles``).
   * - R43
     - low
     - ``STALL_CYCLES`` counts load lag that the load queue absorbs, yet it
       was described as cycles lost.
     - The register is described as the cycles by which ingress held back
       the load or lengthened a write-back. Interface section "Register
       map".
     - Run ``backpressure,stall_count``.
   * - R44
     - low
     - ``KCOEF`` clears more than 7 ns after edge f, not at least 8 ns, when
       F1 comes before f.
     - Corrected. Section "Clocks and resets".
     - The document.

Review of release 2.1
=====================

Release 2.1 puts a clock gate in front of every SRAM clock pin and fixes the
history's write enable (sections "Power", "Clock gates" and "Clock tree" of
*Wildebeest-MEAS specification*). One reviewer, who had only the
requirements, those sections and the changed RTL, worked cases through them
and reported R45 to R50.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R45
     - high
     - ``l3_filter`` wrote the history while in ``F_WRITE`` even when the
       result was not committed (a missed detection or a stale entry). A
       register read of entry 5 that took the port in that cycle became a
       write of the uncommitted result into entry 5, and returned the
       filter's own last word. The fault dates from release 1.0. The bench
       never drives a register read into that cycle.
     - The write enable is ``F_WRITE`` and the commit, the condition under
       which the filter takes the port.
     - Proof ``history_write`` in ``tests/formal``, which fails on release
       2.0's ``l3_filter`` at step 46.
   * - R46
     - medium
     - The SRAM gates were sized to ``ICGx2_ASAP7_75t_SL``, which gives the
       25 fF SRAM clock pin 86 ps of slew at the typical corner against
       the 60 ps aim of section "Clock tree". Repair never resizes a clock
       gate.
     - ``ICGx4_ASAP7_75t_SL``, driven from the net of the nearest leaf
       buffer, since it takes about a leaf buffer's delay.
     - The sign-off ``clocks`` and ``electrical`` checks, and the clock slew
       of the final run's record.
   * - R47
     - medium
     - The whole saving of the SRAM gates comes from the abstract views'
       clock-pin energy, yet the section stated it as a plain saving.
     - Every power figure of section "Power" is marked as an estimate, with
       a note that an SRAM that stops its own clock would show little of it.
     - The document.
   * - R48
     - low
     - 95 mW is 14.5% below 111.1 mW, so a result of 94.8 mW met one goal
       of the release and missed the other.
     - The goal is 94.4 mW, which meets both.
     - Goal ``power_mw`` in ``signoff/wildebeest_meas.toml``.
   * - R49
     - low
     - The threshold and fused passes read all four working-buffer words of
       a slot, though each lane uses one word at most. At the workload's
       rate this is about 0.4 mW of reads whose data nobody uses.
     - Not changed. The locked bench checks that every working-buffer word
       is read before the next load overwrites it, and that every write-back
       of a pass follows a read of its word seven edges earlier, so leaving
       these reads out would fail it. Section "Power".
     - Runs ``workload`` and ``cancel,saturate,cancel_worst`` (the bench's
       working-buffer checks).
   * - R50
     - low
     - The section said the gates' clocks came one buffer ahead, and the
       table about 150 ps. It said every enable started at a flop near its
       macro, that a reset or a shift clocked the macros without an access,
       and that the wrappers' ports were unchanged. None of these held for
       every gate.
     - Rewritten, with the enable budget stated once and the working
       buffer's stall and the history's scan compare named.
     - The document, and the worst enable paths in the final run's record.

Review of release 2.2
=====================

Release 2.2 gives ``KCOEF`` codes 12 and 14 the coefficients fc17 and fc19
of TS 38.331, as a metal-only ECO of release 2.1 (*Wildebeest-MEAS
specification*, sections "Layer-3 filter" and "Changes from release 2.1").
One reviewer, who had only the requirements, the changed sections and the
patch (the RTL, model and bench patches, the patch netlist, the plan and the
ECO stage), worked cases through them and reported R51 to R57. The
arithmetic, the 16 codes and the routed ECO were found correct; the
reviewer's own equivalence run of the ECO's final netlist against the
patched RTL passed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R51
     - medium
     - Software cannot tell release 2.2 from 2.1. ``ID`` is the same, and on
       release 2.1 code 12 filters with ``k = 12`` (``a = 2^-3``) where the
       network asked for fc17 (``a = 2^-4.25``). The interface also said
       that drivers of 2.1 clamped fc17 to 15, which no document of 2.1
       stated.
     - Not changed in the block, because a new ``ID`` would need its
       constant bits rewired as well. The interface says that the chip's own
       revision tells the release, and that a driver that cannot tell it
       writes 15 for fc17 and fc19, which gives the same result on both.
       The clamping sentence is gone.
     - The document (*Wildebeest-MEAS interface*, section "Changes from
       release 2.1").
   * - R52
     - medium
     - The plan's simulation drew the patch's inputs at random, so codes 12
       and 14 in the multiply state came up in 6 of 1,024 states. With one
       bit of ``COEF_17`` or ``COEF_19`` flipped in the patch, 26 of the 32
       wrong patches passed it, and the views could be committed from such a
       layout without the equivalence proof.
     - The patch's 8 input registers now run through all 256 combinations,
       and the patch's output must equal a net of the new synthesis in all
       of them. ``make eco2-views-commit`` needs ``make eco2-equivalence``.
     - ``make eco2-plan-bad`` (a patch with ``COEF_17`` = 13779 fails), the
       equivalence check and the sign-off ``equiv`` and ``rtl`` checks.
   * - R53
     - low
     - The text named M1 to M7 as the changed masks. The ECO's GDS differs
       from the base's on M2 to M7 and V1 to V6 only.
     - The text gives the layers of the mask change list.
     - ``views/eco2/mask_changes.txt`` (``make eco2-mask``), held to a fresh
       build by the sign-off ``rebuilt`` check.
   * - R54
     - low
     - The integration notes still described release 2.1 and said that every
       spare input is tied. Scan patterns of release 2.1 capture another
       accumulator value in the multiply state with code 12 or 14.
     - A section "Changes from release 2.1" in the integration notes, with
       the new views, the used spares and the scan patterns to generate
       again.
     - The document.
   * - R55
     - low
     - The specification and two RTL comments read ``filter_k`` as ``k``
       itself. For code 12 the shift is 18, not ``15 + (17 >> 2)``.
     - The text and comments speak of the coefficient code.
     - The document and the RTL patch.
   * - R56
     - low
     - ``make eco2-spare-cells`` writes the 2.2 list over
       ``views/spare_cells.csv``, while the 2.2 timing models go to
       ``views/eco2/``.
     - Not changed. ``views/spare_cells.csv`` lists the spares of the
       layout that is handed off, so that the next ECO starts from it, and
       release 2.1's list stays at its commit.
     - ``make eco2-spare-cells``, and ``make spare-check`` in the ECO's
       checks.
   * - R57
     - low
     - CI ran coverage and mutants only on the base RTL.
     - ``make eco2-function`` runs them on the patched RTL, and the base's
       CI run keeps lock, design and bench.
     - CI.

The reviewer also noted, as risks rather than faults, that the ``clk``
skew has 0.5 ps of room by the sign-off figure, that the slew on the
``mul_bit`` and ``filter_k`` outputs doubled (to 191 ps at SS, inside the
limit), and that a later ECO on this layout could take a used spare. The
plan now takes only spares whose inputs are still on their tie net.

The ECO targets named in R51 to R57 (``make eco2-*``) and ``views/eco2/``
belong to release 2.2 and stand at its commit, 2017388.

Review of release 3.0
=====================

Release 3.0 is the 1.2 GHz speed grade of release 2.2: ``clk`` at 832 ps
with the same function, cycle counts, outline and pins (*Wildebeest-MEAS
specification*, section "Speed grade"). The plan of the speed grade was
reviewed before the work started, with the requirements, the plan, the
locked limits and the released design, and R58 and R59 came out of it. Once
the first layout at 832 ps stood, one reviewer who had only the
requirements, the limits, the new section "Speed grade", the sections
"Clock tree", "Stage budgets" and "Power grid", both SDC files and the two
changes of the layout scripts worked cases through them and reported R60 to
R68. The port budgets, the stage arithmetic (all 18 rows recomputed within
1 ps), the crossing bounds of the functional SDC, the register port, the
SRAM read budget and the area arithmetic were found to hold.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R58
     - high
     - The testbench runs on a 1 ps grid and predicts ``clk`` edges from
       the time and the period. At 833 ps the half period of 416.5 ps is
       rounded to 417 ps, so the real edges fall behind the predicted ones
       by about 1.4 a microsecond, and after the overrun test's occasions
       (about 3.4 us) ``test_older_half`` drops ``CTRL.enable`` outside its
       3-edge window.
     - The design file, the SDC and the testbench use 832 ps, inside the
       833 ps limit. The half period is exact, and no ``clk`` edge meets a
       ``ctrl_clk`` edge at the testbench's 1.37 ns phase.
     - Every testbench run at 832 ps on RTL and netlists in the sign-off
       run (r33). The ``capture,capture_rearm`` run failed at 832 ps in r30
       for a second fault of the testbench's timing, R69.
   * - R59
     - medium
     - The power target scaled all of release 2.2's 75.24 mW by 1.2 to
       90.3 mW, but 41.0 mW of it is fixed macro power that does not change
       with the clock. A layout at 88 mW would have met that goal while its
       cells spent 27% more energy per cycle, and the extra current could
       take IR past 2% (11.5 mV x 1.44 = 16.6 mV against 14 mV).
     - The goal is 86 mW: the fixed 41.0 mW plus the cells' 34.24 mW scaled
       to 832 ps with 10% more energy per cycle. The mesh was checked on
       the first layout at 832 ps.
     - The ``power_mw`` goal and the ``ir`` check of the sign-off run
       (r30), and the IR of r29b.
   * - R60
     - high
     - The section said that synthesis at 832 ps fixes the clock-gate
       enables. Synthesis times the gates with ideal clocks, so it cannot
       see the 190 ps by which a gate is clocked ahead of the enable's
       register, and it sees the worst enable at about +72 ps.
     - The section says what closes them: the repair after the clock
       tree, which times the gates with the tree, and the routed repair. It
       gives release 3.0's worst gating setup from the sign-off run. Taking
       an enable from an earlier register stays in reserve.
     - The gating items of the sign-off ``slack`` check in r30.
   * - R61
     - high
     - The section called the write-back class register-to-register paths
       with less than 60 um of wire, while the stage table has 131 and
       261 um stages there, and the classes of r29a did not say whether any
       bus stage failed.
     - The classes are named by unit, and the bus stages of release 2.2's
       layout were measured at 832 ps by the bus plan script: four stations
       missed by 39 to 118 ps, all on stage logic sized for 1,000 ps. The
       sentence is corrected.
     - Run record r29 (r29a) and the bus plan of r30, where every stage
       has slack.
   * - R62
     - medium
     - "Every stage meets its cycle with at least 162 ps to spare" was
       false at 832 ps. The ``rpt_ready`` stage has 21 ps by the plan, and
       4 ps if crosstalk doubles the coupling of its 33 ps of wire.
     - The text names ``rpt_ready`` as the tightest stage, with its
       crosstalk cost, and the measured stage (16 um at the pins).
     - The bus plan measured with the sign-off extraction in r30.
   * - R63
     - medium
     - Within the 86 mW goal the cells may draw 1.32 times release 2.2's
       current, not a fifth more, and 11.5 mV x 1.32 = 15.2 mV would pass
       the 14 mV limit if the cells made the whole drop.
     - The text gives 1.32 and where the drop sits (at the working-buffer
       macros). The drop was 12.6 mV on the first layout at 832 ps.
     - The ``ir`` check of r29b and r30.
   * - R64
     - medium
     - The figures of r29 came from two runs and two timers without saying
       so: -136.8 ps is more than release 2.2's +40.2 ps less 168 ps, the
       gating miss more than +70.6 ps less 168 ps, and the skew was given
       as 36.7 and 48 ps for what read as one tree.
     - The run record and the section name r29a (release 2.2's layout, the
       router's timer, which keeps the common clock path's pessimism) and
       r29b (release 2.2's RTL laid out at 832 ps), and give the difference
       between the timers.
     - Run record r29.
   * - R65
     - medium
     - The late-branch step moves an SRAM gate to the input of the buffer
       that drives it, one level above where the section said, and a gate
       that the step before had moved below its leaf could be raised again.
       The step was not described in section "Clock tree".
     - The text gives the level. A gate moved below its leaf is left
       there. Section "Clock tree" describes the step and what a moved
       gate's enable loses.
     - ``make layout-figures`` (skew 30.0 ps on the flow's layout) and the
       gating items of the sign-off ``slack`` check.
   * - R66
     - low
     - The shift SDC kept its crossing and reset bounds at 1,000 ps while
       its comments call them one ``clk`` period.
     - 832 ps, with the comments.
     - The sign-off ``sdc`` and ``constrained`` checks.
   * - R67
     - low
     - The flow's scan-input multicycle of 10 cycles is 8.3 ns of ``clk``
       and 40 ns of ``ctrl_clk``, not the 10 ns shift period that its
       reason gives.
     - 12 cycles of ``clk`` and two of ``ctrl_clk``, by clock. Sign-off
       never sets these and times shift mode at 10 ns.
     - Shift mode of the sign-off ``slack`` check.
   * - R68
     - low
     - Section "Clock tree" still gave the 5 ps hold margin, the power goal
       of 86 mW lies under the 86.3 mW of its own arithmetic, the fixed
       macro power was not called the requirements' estimate, and no figure
       was given for the synchronizers at the shorter period.
     - The margin is 10 ps with its reason (release 2.2's +7.4 ps as the
       floor). The goal is held at 86 mW. The macro power is named as the
       requirements' estimate. The synchronizers' resolution time (about
       690 ps instead of 860 ps) is given, and no MTBF, because the kit
       gives no metastability figures.
     - The documents, and hold at FF in r30.

A third fault showed only when release 3.0 was first signed off (run r30).
The review of the speed grade had worked through the testbench's time grid
but not through the ratio of its two clocks.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R69
     - high
     - The capture sweep of the testbench picks each send edge so that the
       ``CAPTURE`` request rises at a ``ctrl_clk`` edge, by counting ``clk``
       edges modulo 4. That holds only while ``ctrl_clk`` is exactly four
       ``clk`` periods. At 832 ps it is 4.81, so in r30 19 writes rose one
       to three edges off their plan, the sweep stopped early and the
       readback failed, whatever the design. The order test's attempts
       rested on the same ratio and passed by chance.
     - The testbench counts ``clk`` edges modulo the phase cycle, the number
       of ``clk`` periods after which the edges of both clocks repeat their
       relative timing, taken from both periods (4 at 1.0 ns, 125 at
       832 ps). The order test starts its attempts at consecutive edges of
       that cycle (*Wildebeest-MEAS specification*, section "Testbench clock
       plan"). No other line of the testbench changed.
     - Every testbench run at 1.0 ns, with logs equal line for line to the
       old testbench's, and at 832 ps (r32). Every run at 832 ps on RTL and
       netlists, coverage and the mutant run at 832 ps in the sign-off run
       (r33).

Review of release 3.1
=====================

Release 3.1 adds a second filter code per layer (``KCOEF_SINR``) and a
``REVISION`` register to release 3.0 (*Wildebeest-MEAS specification*,
section "Changes from release 3.0"). Before the work started, one reviewer
with only the requirements, the plan of the change and the released design
read the register port, the sequencer, the filter, the testbench and the
constraints. The locked testbench cases write only ``KCOEF`` and ``CTRL``
values 0 and 1, the rules of both resets carry over, and the area and scan
arithmetic held. Four faults were found, and the plan was changed before any
RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R70
     - high
     - The first plan chose the RS-SINR code with a ``split`` bit in
       ``CTRL``. Software stops the engine with ``CTRL`` = 0, which clears
       ``enable`` and ``split`` at one ``ctrl_clk`` edge. The enable reaches
       ``clk`` through a synchronizer, so an occasion can still start in the
       next three ``clk`` edges and take the code through the unsynchronized
       path while ``split`` settles. The SINR pass then filters a whole
       occasion with any code from 0 to 15.
     - No ``split`` bit, and ``CTRL`` is unchanged. A ``KCOEF`` write also
       writes ``KCOEF_SINR``, which has its own address and changes only
       under the rule of ``KCOEF``. Software of release 3.0 gets equal
       codes, and no write that clears the enable changes a code.
     - The ``filter_sinr`` test, which writes ``CTRL`` = 0 at six points
       around the engine's pick while the layer's codes differ (r36), and
       the crossing check with the written reason of ``KCOEF_SINR`` (r37).
   * - R71
     - medium
     - The testbench's register run writes all ones to the undefined
       address ``0x003`` and expects 0 back. In release 3.1 that address is
       ``KCOEF_SINR``, so the run fails on the RTL and on both netlists, and
       coverage and mutants, which need every run to pass, fail with it.
     - The probe moves to another undefined address, and the same run
       checks the new registers' reset values, the read-back of
       ``KCOEF_SINR``, the mirrored write and the read-only ``REVISION``.
     - The register run at 832 ps on the RTL (r36) and on both netlists
       (r37).
   * - R72
     - medium
     - The plan justified the filter's new select with 176 ps of slack, a
       figure of release 2.2 at 1.0 ns. At 832 ps the filter's paths keep
       42.4 ps, from ``mul_pass`` through the coefficient table and the
       rounding select. A field select in front of both adds a mux level to
       paths that start at that flop.
     - The filter loads the code of the field that it is about to filter
       into ``filter_k`` in ``F_PREP``, so both selects start at a flop as
       in release 3.0.
     - Setup at SS in r37 (+29.6 ps), and the filter's class in the
       path-class timer on the final database, +41.6 ps against release
       3.0's +42.4 ps (r35).
   * - R73
     - low
     - The planted decode fault of ``filter-codes-bad`` is applied by a
       pattern on the expression ``filter_k``. A rename in the filter stops
       it with "could not be planted".
     - The register in the filter keeps the name ``filter_k``, and new
       planted faults cover the SINR field filtered with the RSRP code and
       a missing mirrored write.
     - ``make filter-codes-bad`` failing all six copies and ``make
       filter-sinr-bad`` all four (r36).

Review of derivative L1
=======================

Derivative L1 is release 3.1 with one butterfly lane at 1.0 ns
(*Wildebeest-MEAS specification*, section "Derivative L1"). Before the work
started, one reviewer with only the requirements, the plan of the derivative
and the released design read the transform engine, the canceller, the
testbench, the outline rule and the pin plan. The working-buffer banks and the
read-after-write argument at 128 slots a stage, the threshold pass paced with
the next load (1,152 = 128 + 1,024), the pins on the narrower die, the stage
budgets and the testbench's clock-phase plan at 1.0 ns, the resets, capture,
scan and the equivalence check of the two-lane netlist held. Four faults were
found, and the plan was changed before any RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R74
     - high
     - The fused inverse stages 0 and 1 write ``a0 + a1``, ``a0 - a1``,
       ``b0 - j b1`` and ``b0 + j b1``, so every output word of group ``m``
       depends on all four words ``4m`` to ``4m + 3``. With two-word slots,
       words 2 and 3 are read a cycle after words 0 and 1, the survivor bit
       of tap 64 or 192 returns at edge 5 of that later slot, and words 0
       and 1 are written 8 edges after their read, over the 7-edge loop.
       Unfused, the two stages cost another 128 cycles, 1,042 against the
       1,024 allowed.
     - At one lane the fused stage issues one four-word slot every second
       cycle and squares both signal taps in it, on the lane's three
       products and one added multiplier. Every word is written 7 edges
       after its read, and the stage still takes 128 cycles.
     - The working-buffer loop check of the testbench (7 edges) on every cancelled resource at one lane, and ``FIGURE cancel_cycles`` of 922, 923 at worst (r39, r41).
   * - R75
     - medium
     - The plan paired the stage-7 estimates ``k`` and ``k + 1`` into one
       tone-buffer word. A resource's tones are at least four apart (at
       stride 4, estimates ``k`` and ``k + 1`` are tones 0 and 4, in banks 0
       and 1), so no two estimates share a word. Built so, tone 1 would take
       tone 4's correction, or the write-back would run one estimate a cycle
       and stage 7 would take 256 cycles, 1,042 against 1,024.
     - The canceller gathers the beats ``(k, k + 128)`` and
       ``(k + 1, k + 129)`` into the release's write-back group
       ``{k, k + 1, k + 128, k + 129}`` and offers one group every second
       cycle. The pair queues, the take rule and the channels are
       unchanged.
     - The cancellation checks against the model in every case with cancelled resources, the take-rule check and the span rule ``2 (G - 1) + 4`` at one lane (r39, r41).
   * - R76
     - medium
     - The testbench holds two-lane facts beyond the cycle goals. Each
       write-back without ingress must span ``G + 3`` cycles (130 against
       67 for 64 groups at one lane, which fails five runs), the stall-count
       test assumes a canceller queue that never runs dry, and the register
       run compares ``REVISION`` with ``0x00000301``. Coverage and mutants
       need every run to pass.
     - The design file's bench defines carry the group interval and the
       ``REVISION`` value beside the lane count and the goals. The span
       rule becomes ``i (G - 1) + 4`` for the interval ``i``, and the
       specification restates the stall count for one lane.
     - Every bench run at one lane (r39) and at two lanes with release 3.1's logs, and ``make bench-lanes-bad``, which fails the one-lane bench on the two-lane RTL.
   * - R77
     - low
     - The plan let the channels narrow below 14 um where the tone row sets
       the width. At 6,350 um2 of cells the 52% outline is
       208.98 x 139.32 um and each channel keeps 13.7 um, under the rule of
       14 um of rows. The plan's cell count was also low: halving half of
       the transform's 23,605 cells removes about 5,900, so the derivative
       is near 48,000 cells, not 42,000 to 45,000.
     - Channels never go below 14 um. Below about 6,600 um2 of cells the die
       is the row-limited 210.60 x 140.40 um, and the starting utilization
       is recorded as below 52%. The estimate is about 48,000 cells and
       7,100 um2, and the cell ceiling is 96,000.
     - The outline derivation at RTL freeze (214.65 x 143.10 um, 15.14 um of channel rows) and ``make PART=l1 check-floorplan`` (r40, r41).
