=====================================================
r29: what fails at 832 ps, and the first layout there
=====================================================

Release 3.0 runs ``clk`` at 832 ps with release 2.2's RTL (*Wildebeest-MEAS
specification*, section "Speed grade"). Before any change we timed release
2.2 at the new period twice: its routed database as it stands (r29a), and
its RTL synthesized and laid out at 832 ps by release 2.2's scripts (r29b,
commit 480c516).

r29a: release 2.2's layout at 832 ps
====================================

``make path-classes`` on release 2.2's final database, with the clock tree
propagated, the router's extraction, OCV and uncertainty, and ``clk`` at
832 ps::

    wildebeest_meas.odb at clk 832 ps, clocks propagated, extracted from the routed wires
    path_classes: 1919 failing endpoints in 12 classes

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst (ps)
     - worst path
     - regions (endpoints)
   * - multiplier stages
     - 372
     - -136.8
     - ``u_fft_engine.partial_low[3]`` to ``product_re[47]``
     - under channel 0 (170), under bank 0 (99), under bank 4 (54)
   * - layer-3 filter
     - 107
     - -133.7
     - ``u_l3_filter.mul_pass`` to ``mul_operand[23]``
     - by the filter history (52), under bank 7 (29), under channel 3 (26)
   * - SRAM reads, working buffer
     - 300
     - -123.4
     - ``g_bank[1]`` ``rdata_out[32]`` to ``u_fft_engine.operand_a[98]``
     - under channel 0 (122), under bank 4 (119), under bank 1 (29)
   * - SRAM reads, tone banks
     - 310
     - -118.8
     - channel 0 bank 0 ``rd_out[22]`` to ``read_data[51]``
     - tone row, channels 2 (116) and 0 (92)
   * - clock-gate enables
     - 43
     - -118.1
     - ``u_sequencer.find_pointer[0]`` to ``clockgate$_76/ENA``
     - under bank 3 (16), under bank 7 (10), under channel 3 (7)
   * - threshold unit
     - 61
     - -108.8
     - ``u_threshold.shift_held[1]`` to ``survive[0]``
     - under bank 4 (28), under channel 0 (23)
   * - descrambler
     - 42
     - -108.0
     - ``u_descrambler.ref_bits[6]`` to ``load_data[124]``
     - under bank 1 (20), under channel 1 (15)
   * - working-buffer loop
     - 245
     - -103.2
     - ``u_fft_engine.twiddle[24]`` to ``operand_b[47]``
     - under banks 5 (111) and 2 (107)
   * - tone channels and write-back
     - 420
     - -101.6
     - ``u_tone_buffer.w1[35]`` to channel 1 ``access_data[0]``
     - under channel 2 (266), tone row channel 0 (71), north strip (42)
   * - sequence generator, tone buffer, sequencer
     - 19
     - -28.6
     - ``u_seq_gen.symbol_count[1]`` to ``product[20]``
     - main field

No tone ingress station and no port path failed. This timer leaves the
common clock path's pessimism in, so it reads about 9 ps worse than sign-off
on the worst register path (release 2.2's +40.2 ps at 1,000 ps is -127.8 ps
at 832 ps) and about 20 ps worse on the gating checks (+70.6 ps, so
-97.4 ps).

The bus plan script measured the same database at 832 ps with release 2.2's
sign-off extraction (``make bus-plan`` on that DEF and SPEF)::

    bus                   worst slack (ps)  longest run (um)  allowed (um)  on planned layers (%)
    tone input            23                108.3             121           68
    tone-buffer read      -103              102.9             121           85
    canceller write-back  -39               113.3             121           65
    reports               57                75.2              122           61
    working-buffer loop   -118              97.5              121           -
    MISS tone-buffer read: load issue, there and back misses by 51 ps
    MISS tone-buffer read: bank to read register misses by 103 ps
    MISS canceller write-back: queue head to bank access register misses by 39 ps
    MISS working-buffer loop: working buffer read misses by 118 ps

Every miss is at a station whose stage logic, not its wire, was sized for
1,000 ps: the SRAM read selects, the load issue decision and the queue head's
lane decode. The longest runs were within the plan.

r29b: release 2.2's RTL laid out at 832 ps
==========================================

Synthesis at 832 ps mapped 53,888 cells (51,080 for 1,000 ps), 15.1% of them
SLVT (7.5%). Placement met with +25.5 ps on estimated parasitics and ideal
clocks, and the routed flow ended with +30.4 ps of setup and +6.9 ps of hold
by its own timer. Sign-off on that layout (``--only
slack,clocks,electrical,power,ir,placement,goals,sdc,constrained``)::

    PASS  electrical   13 of 13 items passed
    PASS  placement    4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    figures: die_area_um2=33078 core_area_um2=31493 cell_area_um2=9811.3 power_mw=82.193 period_ns=0.832 setup_slack_ns=0.030722 hold_slack_ns=0.005187

(The goals check could not read the bench figures in a run without the
bench.) The IR drop was 1.58% on VDD and 1.80% on VSS (12.6 mV at
working-buffer bank 0), inside 2%. Two targets were missed:

- ``make layout-figures``: ``MISS: clk skew 48.0 ps is over 40 ps``
  (insertion 265.9 ps, SLVT 21.3%).
- Hold at FF was +5.2 ps, under release 2.2's +7.4 ps.

The testbench's ``capture,capture_rearm`` run failed at 832 ps on the RTL::

    ERROR 35203.4 ns (edge 42312): CAPTURE write raised 719 edges after the send, planned 718
    ERROR 55627.4 ns (edge 66860): CAPTURE writes are carried out 16 and 17 edges after they are raised
    ERROR 82779.4 ns (edge 99494): the CAPTURE sweep stopped early
    ERROR 82867.4 ns (edge 99600): tap 0 reads I 0x00000000 after the arm, expected 0xfffff9e6

The bench picks each send edge so that the request rises at a ``ctrl_clk``
edge, ``while ((send + offset) % 4 != request_phase) send++``, which holds
only while ``ctrl_clk`` is four ``clk`` periods. At 832 ps it is 4.81, so 19
of the sweep's writes rose one to three edges off the plan, the sweep hit
the error limit, and the readback after it found a partial capture. The
same bench binary passes the run with ``+period_ns=1.0``. At 832 ps, 125
``clk`` periods are exactly 26 ``ctrl_clk`` periods (104 ns), so a copy of
the testbench with the two ``% 4`` of that plan set to ``% 125`` puts every
write at the same phase of both clocks, and it passes the run on the RTL
(``make capture-probe``)::

    capture-probe: 0 errors, BENCH PASS

This is a fault of the locked bench, listed in ``signoff/pending``. Coverage
and mutants need every run to pass, so they cannot run at 832 ps either.

Diagnosis and fix
=================

Skew. The latest sinks were the working-buffer bank 0 SRAM pins (265 ps)
and six ``bank_waddr`` flops behind ``clockgate$_119`` (260 ps), whose leaf
``BUFx4`` drove only that gate behind a second ``BUFx4``. The earliest were
channel 1's access registers at 218 ps. Ten sinks were over 255 ps, and
without them the spread was 37 ps. Already at the clock tree stage the
spread by the same measure was 233 to 280 ps, so the tree, not routing,
left these branches late. Three trials on r29b's netlist:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - v1
     - routed clock repair aims at 20 ps instead of 30 ps
     - skew 47.9 ps, no gain
   * - v3
     - tree builder aim 10 ps, then 50 ps
     - 10 ps built the same tree; 50 ps a looser one (29.3 ps before
       routing), stopped
   * - v4
     - late branches upsized at the leaf, late SRAM gates one level up
     - skew 28.5 ps, insertion 247.1 ps

The fourth went into ``flow/cts.tcl`` (commit 3d7f935).

Hold. The routed repair's margin went from 5 to 10 ps (commit 3bfff1b). On
the same netlist the repair's own hold rose to +11.8 ps for about 38 um2 of
buffers.

The reviewer's findings on these sections (R60 to R68 in the design review)
led to the scan-input exceptions by clock and the shift SDC's bounds at
832 ps (commit 3221d16).

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - r29a (release 2.2's layout)
     - r29b (2.2's RTL at 832 ps)
     - after the fixes (flow, commit 3221d16)
   * - failing endpoints at 832 ps
     - 1,919
     - 0 (sign-off slack)
     - 0
   * - worst setup
     - -136.8 ps (this timer)
     - +30.7 ps (sign-off)
     - +30.8 ps (flow)
   * - worst hold, FF
     - not timed
     - +5.2 ps (sign-off)
     - +11.6 ps (flow)
   * - ``clk`` skew, own check
     - 36.7 ps
     - 48.0 ps
     - 30.0 ps
   * - bus plan, worst stage
     - -118 ps (working-buffer read)
     - +31 ps (working-buffer read)
     - +7 ps (working-buffer read)

The release run is r30 (run record r30).
