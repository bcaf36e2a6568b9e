=========================================================
r13 and r14: sign-off of release 1.1 from clean checkouts
=========================================================

Release 1.1 is commit 3277f7a: release 1.0 with patches 01 to 05 of
``eco/`` and the bench patch, built by ``make signoff-eco1`` as a functional
ECO on release 1.0's routed database. r13 took three clean checkouts, each in
a fresh worktree with an empty build folder and an empty home.

.. image:: r13_eco1.png
   :width: 600
   :alt: ECO layout of release 1.1, the floorplan of release 1.0 with 48 cells added in the main field

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - result
   * - r13a
     - 94fe176
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=4``
     - release 1.0 SIGNOFF PASS. ``make eco1-views`` stopped at its own
       check of the SDC views, before the ECO's sign-off.
   * - r13b
     - fca8803
     - the same
     - release 1.0 SIGNOFF PASS. The ECO passed every check but
       ``rebuilt``, and every project check.
   * - r13c
     - 3277f7a
     - ``make signoff-eco1 SIGNOFF_FLAGS=--record THREADS=4``
     - the ECO SIGNOFF PASS, 30 passed, and every project check passed

r13a. The SDC views of the ECO layout moved the slack of the port paths by
up to 3 ps against the project's SDC::

    slack max inputs clk: 237.717 with the source, 239.926 written
    slack min outputs clk: 110.193 with the source, 107.175 written
    Error: views_sdc.tcl, 65 the written SDC moves the slack of max all asynchronous, ...

The writing session loaded both corners and took the register nearest the
mean at both as the reference pin of each clock, while the sign-off run's
slow-corner session takes the one nearest the mean at the slow corner. On
release 1.0 the two picks lay 0.4 ps apart, but the ECO's new flops moved the
mean, and they came apart. The writer now loads the slow corner alone, and
every path group's slack then equals the source's to the last digit.

r13b. The ECO's sign-off failed one check::

    FAIL  rebuilt      2 of 3 items passed
      fail views/eco1/wildebeest_meas_SS.lib: 1 entries differ from build/eco1/views/wildebeest_meas_SS.lib
    SIGNOFF FAIL wildebeest_meas_eco1 (not signed off): 29 passed; failed: rebuilt

The committed models were those of the ECO layout before patch 05, which
added the abandon of an open occasion without the enable. They were copied
again from r13b's build, which a build in another folder gave byte for byte.

r13c rebuilt release 1.0's layout and the ECO on top of it from the clean
checkout of 3277f7a and signed off the ECO::

    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       7 of 7 items passed
    PASS  goals        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS wildebeest_meas_eco1: 30 passed; not applicable: antenna, levels, faults, record
    make exit 0, 27.8 minutes on 4 threads

The ECO stage replaced 39 released cells by 48 in 13 s on 8 threads. No
released cell moved or changed size, and the five new flops joined their
chains 0.3 to 1.9 um from their nearest released flop::

    eco: u_canceller.capture_open$_DFF_P_ joins the clk chain after u_canceller.tap_data\[41\]$_DFFE_PP_, 1.9 um away
    eco: u_tone_ingress.accepted_half$_DFF_P_ joins the clk chain after u_sequencer.half_number\[0\]\[2\]$_DFFE_PP_, 0.3 um away
    eco: worst setup 26.6 ps, worst hold 12.8 ps after routing
    eco: cells added 48, removed 39, resized 0, moved 0

The project's checks on the ECO layout passed::

    scan shift: all 16 chains shift 957 cycles as reported
    vt mix     64885 cells: LVT 16.6%, RVT 74.6%, SLVT 8.7% (at most 25%)
    clk         10971     4-5           222.5      300       22.3       40
    latency check: both fixed latencies checked
    tone input            160               111.6             121           71
    canceller write-back  130               108.4             121           68
    working-buffer loop   49                103.9             121           -
    ok: 211 north pins of 222.75 x 148.5 um on M5, in the table's order and the DEF's x positions
    ok wildebeest_meas.func.sdc: plain SDC, read without a warning, every endpoint constrained

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r10)
     - release 1.1 (r13c)
   * - setup, func SS and shift SS
     - +35.7 ps, +634.6 ps
     - +35.7 ps, +634.7 ps
   * - hold, func FF and func SS
     - +12.2 ps, +32.7 ps
     - +12.2 ps, +32.7 ps
   * - clk insertion and skew (sign-off)
     - 203.4 ps, 18.5 ps
     - 203.4 ps, 18.5 ps
   * - power, IR drop
     - 109.5 mW, 1.72%
     - 109.5 mW, 1.72%
   * - placed cells, cell area
     - 64,876, 9,729 um2
     - 64,885, 9,730 um2
   * - cells added, removed, resized, moved
     - -
     - 48, 39, 0, 0 (ceilings 60 added, 0 moved)
   * - nets rerouted
     - -
     - 223 (ceiling 250)
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - scan shift through every chain
     - 954 cycles
     - 957 cycles
   * - bench cycles (workload)
     - 576, 470, 19
     - 576, 470, 19
   * - worst cancelled resource (bench ``cancel_worst``)
     - 537 full rate, 598 two beats and a gap (same bench on 1.0's RTL)
     - 537 full rate, 598 two beats and a gap
   * - mutants, control mutants
     - 93.3%, 85.0% (96.7%, 85.0% after 79c89ac)
     - 96.7%, 85.0%

The mutants that survive on release 1.1's RTL are 13, 91, 97 and 104 of its
numbering: the inverted bit 49 of ``rsrp_sum``, the ``F_PREP`` match of
``mul_operand``, the ``load_valid`` reset of the descrambler and the
inverted ``res_start`` condition of ``next_guard``. ``tests/formal`` proves
that none of them changes an output.

Failing runs on release 1.0's RTL
=================================

``make eco1-bench-released`` builds the patched bench on the frozen RTL and
runs each test of release 1.1 there. Each fails::

    occasion_half fails on the released RTL:
        ERROR 7365.0 ns (edge 7365): report 0 is entry 70 layer 1 cancelled 0 first 1 occasion 2 ..., expected ... occasion 0 ...
    capture_rearm fails on the released RTL:
        ERROR 37431.4 ns (edge 37431): no CAPTURE write stopped a running capture pass
    stall_count fails on the released RTL:
        ERROR 10812.0 ns (edge 10812): STALL_CYCLES grew by 6 over the write-back of resource 2, which lost 66 cycles (span 131 against 67, first read 2 late)
    ctrl_reset_edges fails on the released RTL:
        ERROR 6029.7 ns (edge 6030): local read due at F2: reg_ack at edge F2
    abandon_enable fails on the released RTL:
        ERROR 6174.0 ns (edge 6174): tone bank 4 address 37 (half 0 row 300) written with beat 1 of sent occasion 1, which must be ignored
        ERROR 6201.7 ns (edge 6202): FRAME_ERRORS after an early start beat with CTRL.enable clear: read 0x00000000 from 0x013, expected 0x00000001 (mask 0xffffffff)

``cancel_worst`` only measures, and passes on both. On release 1.0's RTL it
gives the same 537 and 598 cycles, since the ECO does not change the
write-back.

Worst paths
===========

The worst setup and hold path of each mode and corner of the ECO layout,
from ``make worst-paths`` on r13c's sign-off run, with the regions of
*Wildebeest-MEAS specification*, section "Floorplan". They are the paths of
release 1.0 (run record r10), because the ECO touched none of them.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - slack (ps)
     - start point
     - start at (um)
     - end point
     - end at (um)
   * - func
     - FF
     - setup
     - +329.4
     - ``u_fft_engine.g_bank[3].u_bank.u_macro``
     - 115.58, 61.52 (main field, working buffer)
     - ``u_fft_engine.operand_a[24]$_DFFE_PP_``
     - 43.66, 81.41 (main field, under bank 4)
   * - func
     - FF
     - hold
     - +12.2
     - ``u_descrambler.load_data[55]$_DFF_P_``
     - 67.74, 84.38 (main field, under bank 1)
     - ``u_descrambler.load_data[60]$_DFF_P_``
     - 69.63, 83.84 (main field, under bank 1)
   * - func
     - SS
     - setup
     - +35.7
     - ``u_fft_engine.operand_b[100]$_DFFE_PP_``
     - 25.46, 24.16 (main field, under channel 0)
     - ``u_fft_engine.partial_low[184]$_DFFE_PP_``
     - 38.75, 39.02 (main field, under channel 0)
   * - func
     - SS
     - hold
     - +32.7
     - ``u_seq_gen.id_factor[8]$_DFFE_PP_``
     - 170.83, 53.59 (main field, under bank 3)
     - ``u_l3_filter.tag[2]$_DFFE_PP_``
     - 170.18, 50.09 (main field, under bank 3)
   * - func
     - TT
     - setup
     - +231.3
     - ``u_fft_engine.g_bank[3].u_bank.u_macro``
     - 115.58, 61.52 (main field, working buffer)
     - ``u_fft_engine.operand_a[24]$_DFFE_PP_``
     - 43.66, 81.41 (main field, under bank 4)
   * - func
     - TT
     - hold
     - +20.7
     - ``u_sequencer.entry[53]$_DFFE_PP_``
     - 190.32, 19.03 (main field, under channel 3)
     - ``u_sequencer.entry[54]$_DFFE_PP_``
     - 190.81, 19.58 (main field, under channel 3)
   * - shift
     - FF
     - setup
     - +825.5
     - ``u_reg_if.cfg_kcoef[18]$_DFFE_PP_``
     - 133.30, 16.06 (main field, under channel 2)
     - ``u_sequencer.filter_k[2]$_DFFE_PP_``
     - 186.00, 28.48 (main field, under channel 3)
   * - shift
     - FF
     - hold
     - +12.2
     - ``u_descrambler.load_data[55]$_DFF_P_``
     - 67.74, 84.38 (main field, under bank 1)
     - ``u_descrambler.load_data[60]$_DFF_P_``
     - 69.63, 83.84 (main field, under bank 1)
   * - shift
     - SS
     - setup
     - +634.7
     - ``u_reg_if.cfg_kcoef[18]$_DFFE_PP_``
     - 133.30, 16.06 (main field, under channel 2)
     - ``u_sequencer.filter_k[2]$_DFFE_PP_``
     - 186.00, 28.48 (main field, under channel 3)
   * - shift
     - SS
     - hold
     - +32.7
     - ``u_seq_gen.id_factor[8]$_DFFE_PP_``
     - 170.83, 53.59 (main field, under bank 3)
     - ``u_l3_filter.tag[2]$_DFFE_PP_``
     - 170.18, 50.09 (main field, under bank 3)
   * - shift
     - TT
     - setup
     - +756.6
     - ``u_reg_if.cfg_kcoef[18]$_DFFE_PP_``
     - 133.30, 16.06 (main field, under channel 2)
     - ``u_sequencer.filter_k[2]$_DFFE_PP_``
     - 186.00, 28.48 (main field, under channel 3)
   * - shift
     - TT
     - hold
     - +20.7
     - ``u_sequencer.entry[53]$_DFFE_PP_``
     - 190.32, 19.03 (main field, under channel 3)
     - ``u_sequencer.entry[54]$_DFFE_PP_``
     - 190.81, 19.58 (main field, under channel 3)

r14: release bars
=================

r14 ran ``signoff run signoff/wildebeest_meas_eco1.toml --release`` on r13c's
build, with r13c's figures in ``runs/signoff.csv``::

    SIGNOFF PASS wildebeest_meas_eco1: 31 passed; not applicable: antenna, levels, faults

The release bars add the record check, which passed against r13c's figures.
The listed miss in ``signoff/pending`` is the project's own row and is not
the sign-off command's to judge.

``make eco1-formal`` ran the proofs of ``tests/formal`` on the patched RTL
after r14. All twelve tasks passed in 3.5 minutes, so the four mutants that
survive on release 1.1's RTL are proved to change no output there as well.

Not checked
===========

- The worst cancelled resource rests on the beat patterns that the bench
  drives (full rate and three gapped ones, ten alignments each), not on a
  proof of the worst case.
- The DRC deck ran on the windows that the sign-off command draws, as for
  release 1.0.
