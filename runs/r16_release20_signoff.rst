===========================================
r16: release 2.0, first layout and sign-off
===========================================

r16 is the first layout of release 2.0's RTL (commit 0224cc4 and its RTL
unchanged since), built in the working tree with ``make layout views
THREADS=8`` and signed off with ``make signoff THREADS=8 SIGNOFF_JOBS=8``.
The flow adds the spares stage after the first global placement, places every
south pin from ``flow/south_pins.csv`` and builds each scan chain to its fixed
pins. The views of this build were committed in 693b6b6.

Placement and global route
==========================

The tone row was judged before routing. The channel density came out at 49.0
to 50.2% after placement and 50.6 to 52.3% after routing, against 47.9 to
48.9% in the trial on release 1.1's netlist, and the placement picture shows
the channels evenly filled (``runs/r16_placed.png``). Global route started
with 2,454 tracks of overflow on 1,812 gcell edges, was down to 41 after the
first rip-up and to 0 after the extra iterations::

    [INFO GRT-9038] Overflow: 6 tracks on 6 gcell edges, 0 edges short of tracks.
    Total          4455345        860788           19.32%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (106.0, 42.2) (108.3, 44.5) um: 115% of what detailed routing can fill; 0.2% of the die is above 100%.

The tightest area lies south of the working buffer, not in the tone row. The
routed design has no router violations. The write-back's half bus to the
channels is the same width at the middle of the row as release 1.1's group
bus, and the bus plan gives the canceller write-back +124 ps.

Sign-off
========

Every check of the sign-off command passed except ``record``, which fails
because this run's figures are not yet in ``runs/signoff.csv`` (the record
run r17 writes them)::

    PASS  slack        42 of 42 items passed, 209 s
    PASS  lvs          7 of 7 items passed, 236 s
    PASS  drc          3 of 3 items passed, 758 s
    PASS  mutants      2 of 2 items passed, 877 s
    PASS  ir           2 of 2 items passed, 1027 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       11 of 18 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_cancel_worst_cycles

Every project check passed::

    scan shift: all 16 chains shift 1029 cycles as reported
    vt mix     70496 cells: LVT 16.1%, RVT 74.8%, SLVT 9.1% (at most 25%)
    clk         12098     4-7           221.7      300       29.6       40
    latency check: both fixed latencies checked
    ok: 329 pins and the outline of 222.75 x 148.5 um match views/wildebeest_meas_1.0.lef pin for pin
    ok: 408 spare cells in the DEF as placed, and in 2 netlists

.. list-table:: Release 2.0 against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1 (r13c)
     - release 2.0 (r16)
   * - setup, func SS
     - +35.7 ps
     - +39.6 ps
   * - setup, shift SS
     - +634.7 ps
     - +654.4 ps
   * - hold, func FF
     - +12.2 ps
     - +16.7 ps
   * - IR drop
     - 1.72% (12.1 mV)
     - 1.72% (12.1 mV)
   * - power, workload
     - 109.5 mW
     - 111.1 mW
   * - placed cells
     - 64,885
     - 70,496 (408 spare)
   * - synthesized cells
     - 57,984
     - 61,058
   * - utilization
     - 56.6%
     - 59.2%
   * - scan shift
     - 957 cycles
     - 1,029 cycles
   * - ``resource_cycles``, ``cancel_cycles``
     - 576, 470 (means, ingress left out)
     - 576, 496 (largest of every run, ingress included)

The margins of release 1.1 are beaten at both corners. The routed repair now
asks for 15 ps of hold margin and, in its second pass, 30 ps of setup margin,
where release 1.1 asked for 5 and 3. A trial on an earlier 2.0 snapshot with the old
margins gave +27.5 ps of setup and +5.1 ps of hold, the hold limited by scan
links between flops on different clock leaves. The extra margin cost about
2,650 hold buffers.

Worst paths
===========

The worst setup path at the slow corner is the transform's multiplier, as in
release 1.1. The worst hold path at the fast corner is a load group entering
the transform's new load queue. The shift-mode setup path is the ``KCOEF``
crossing bounded at 1.0 ns.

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
     - +327.1
     - ``u_fft_engine.g_bank[1].u_bank.u_macro``
     - 107.22, 61.52 (main field, working buffer)
     - ``u_fft_engine.operand_a[24]$_DFFE_PP_``
     - 34.42, 26.59 (main field, under channel 0)
   * - func
     - FF
     - hold
     - +16.7
     - ``u_descrambler.load_data[80]$_DFF_P_``
     - 70.01, 90.04 (main field, under bank 1)
     - ``u_fft_engine.queue_data[73]$_DFFE_PP_``
     - 69.25, 89.78 (main field, under bank 1)
   * - func
     - SS
     - setup
     - +39.6
     - ``u_fft_engine.operand_b[134]$_DFFE_PP_``
     - 31.67, 77.62 (main field, under channel 0)
     - ``u_fft_engine.partial_high[200]$_DFFE_PP_``
     - 46.36, 67.63 (main field, under bank 4)
   * - func
     - SS
     - hold
     - +41.6
     - ``u_sequencer.entry[25]$_DFFE_PP_``
     - 149.66, 39.83 (main field, under bank 6)
     - ``u_tone_ingress.open_half$_DFFE_PP_``
     - 152.09, 39.83 (main field, under bank 6)
   * - func
     - TT
     - setup
     - +226.7
     - ``u_fft_engine.g_bank[1].u_bank.u_macro``
     - 107.22, 61.52 (main field, working buffer)
     - ``u_fft_engine.operand_a[24]$_DFFE_PP_``
     - 34.42, 26.59 (main field, under channel 0)
   * - func
     - TT
     - hold
     - +27.3
     - ``u_sequencer.entry[25]$_DFFE_PP_``
     - 149.66, 39.83 (main field, under bank 6)
     - ``u_tone_ingress.open_half$_DFFE_PP_``
     - 152.09, 39.83 (main field, under bank 6)
   * - shift
     - FF
     - setup
     - +832.5
     - ``u_reg_if.cfg_kcoef[18]$_DFFE_PP_``
     - 131.73, 13.90 (main field, under channel 2)
     - ``u_sequencer.filter_k[2]$_DFFE_PP_``
     - 139.02, 17.95 (main field, under channel 2)
   * - shift
     - FF
     - hold
     - +16.7
     - ``u_descrambler.load_data[80]$_DFF_P_``
     - 70.01, 90.04 (main field, under bank 1)
     - ``u_fft_engine.queue_data[73]$_DFFE_PP_``
     - 69.25, 89.78 (main field, under bank 1)
   * - shift
     - SS
     - setup
     - +654.4
     - ``u_reg_if.cfg_kcoef[18]$_DFFE_PP_``
     - 131.73, 13.90 (main field, under channel 2)
     - ``u_sequencer.filter_k[2]$_DFFE_PP_``
     - 139.02, 17.95 (main field, under channel 2)
   * - shift
     - SS
     - hold
     - +41.6
     - ``u_sequencer.entry[25]$_DFFE_PP_``
     - 149.66, 39.83 (main field, under bank 6)
     - ``u_tone_ingress.open_half$_DFFE_PP_``
     - 152.09, 39.83 (main field, under bank 6)
   * - shift
     - TT
     - setup
     - +769.5
     - ``u_reg_if.cfg_kcoef[18]$_DFFE_PP_``
     - 131.73, 13.90 (main field, under channel 2)
     - ``u_sequencer.filter_k[2]$_DFFE_PP_``
     - 139.02, 17.95 (main field, under channel 2)
   * - shift
     - TT
     - hold
     - +27.3
     - ``u_sequencer.entry[25]$_DFFE_PP_``
     - 149.66, 39.83 (main field, under bank 6)
     - ``u_tone_ingress.open_half$_DFFE_PP_``
     - 152.09, 39.83 (main field, under bank 6)


Mutants and coverage
====================

The command caught 90.0% of the mutants and 80.0% of those in control logic,
both above its bars, and reached 99.2% of the lines and 98.5% of the
branches. Seven mutants survived:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 13
     - bit 49 of ``rsrp_sum``'s next value inverted
     - proof ``rsrp_sum`` (``tests/formal``)
   * - 25
     - ``wb_idle`` ignores a write-back access held in one bank's access
       register
     - caught after this run by ``stall_count`` at N = 171 and 100
       (commit 3e98301)
   * - 28
     - ``threshold_slot`` with ``valid[1]`` stuck at 1
     - proof ``threshold_slot`` (commit 98619a4): a stale threshold slot
       comes only with an empty load queue, so ``slot_free`` and
       ``hold_valid`` never differ
   * - 91
     - ``mul_operand`` loaded in every state
     - proof ``filter_operand``
   * - 97
     - a half without an estimate in bank 0 waits for bank 0
     - timing only, inside every bound, and no rule of the specification
       separates it without a cycle-accurate model of the channel. Listed
   * - 99
     - ``load_valid`` of the descrambler without its reset
     - proofs ``load_in_reset`` and ``hold_registers``
   * - 108
     - ``next_guard`` loaded without ``res_start``
     - proof ``guard_and_count``, which assumes the tone buffer's rule
       ``load_drain``

Not checked in this run: the release bars (r18), and the DRC deck's other
windows, since it ran on its usual 69 of 345.
