=================================================
r30 and r31: release 3.0, the 1.2 GHz speed grade
=================================================

Release 3.0 runs ``clk`` at 832 ps with release 2.2's function, cycle
counts, outline, pins and RTL (*Wildebeest-MEAS specification*, section
"Speed grade"). What failed at 832 ps and how each class was closed is run
record r29. Run r30 is ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 3221d16, which took
29 minutes. Its final DEF equals, date lines aside, the one that the same
commit built in the working tree, which the committed views and spare list
come from.

Verdict
=======

::

    PASS  rebuilt      3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    OPEN  bench        15 of 16 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    OPEN  gatesim      22 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF OPEN wildebeest_meas_1200 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, levels, faults, record

Everything that is open is the testbench's ``capture,capture_rearm`` run,
which fails at 832 ps on the RTL and on both netlists because the
testbench plans its ``CAPTURE`` writes by ``clk`` edges modulo 4 (run
record r29), and coverage and mutants, which need every run to pass. All
four stand in ``signoff/pending``. In the same ``make signoff`` the project's
checks passed, and ``make function-1000`` ran coverage and mutants on the
same RTL and testbench at 1.0 ns::

    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    coverage lines 99.211 % (at least 90), 1635 of 1648 covered
    coverage branches 98.487 % (at least 90), 716 of 727 covered
    mutants all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 2 set aside)
    mutants control 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

The survivors are 13, 28, 91, 99 and 108, as in release 2.2, and the proofs
of ``tests/formal`` pass on this RTL. The lock check was not applicable in
the clean checkout, which has no locked files beside it. A second clean
checkout of the same commit, placed beside the locked files, passed
``signoff run --only lock`` (3 of 3 items), and ``signoff lock`` in the
working tree gave ``LOCK PASS`` (64 locked files equal, every pending row
covered by the locked list).

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (r27)
     - release 3.0 (r30)
   * - ``clk`` period
     - 1.0 ns
     - 832 ps
   * - setup, functional, SS
     - +40.2 ps
     - +34.4 ps
   * - setup, shift, SS
     - +684.4 ps
     - +542.6 ps
   * - hold, FF and SS
     - +7.4 ps, +22.4 ps
     - +11.5 ps, +30.5 ps
   * - gating setup SS, hold FF (``make gating-slack``)
     - +70.6 ps, +40.3 ps
     - +93.7 ps, +39.0 ps
   * - workload power
     - 75.24 mW
     - 82.13 mW
   * - cell area
     - 9,434.8 um2
     - 9,811.6 um2
   * - static IR drop, VSS and VDD
     - 1.65%, 1.44%
     - 1.80% (12.6 mV), 1.58% (11.1 mV)
   * - ``clk`` insertion and skew, own check
     - 254.3 ps, 36.7 ps
     - 248.8 ps, 30.0 ps
   * - ``clk`` latency and skew, sign-off
     - 230.2 ps, 39.5 ps
     - 226.0 ps, 32.1 ps
   * - port skew
     - 14.7 ps
     - 10.0 ps
   * - SLVT share
     - 10.9%
     - 18.7% of 62,331 cells
   * - synthesized cells, placed cells
     - 51,126, 58,466
     - 53,888, 62,331
   * - hold buffers
     - 3,087
     - 3,589
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - cycles, resource and cancelled (workload)
     - 576, 493
     - 576, 493
   * - largest extra cycles of a cancelled resource (every run)
     - 496
     - 496
   * - ``make cancel-worst-all``
     - 576, 499
     - 576, 499

The goals of the configuration read ``power_mw`` 82.13 against 86 and
``cell_area_um2`` 9,811.6 against 9,907. The flow's own last figures were
+30.8 ps of setup and +11.6 ps of hold, 3.6 ps and 0.1 ps under sign-off's.

.. image:: r30_routed.png
   :width: 600
   :alt: release 3.0 routed, the tone row along the north edge and the working buffer in the middle of the main field

Worst paths
===========

``make worst-paths`` on r30, with the floorplan region of each end:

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
     - SS
     - setup
     - +34.4
     - ``u_fft_engine.g_bank[1].u_bank.u_macro``
     - 107.22, 61.52 (main field, working buffer)
     - ``u_fft_engine.operand_a[23]``
     - 29.65, 33.89 (main field, under channel 0)
   * - func
     - SS
     - hold
     - +30.5
     - ``u_l3_filter.tag[12]``
     - 179.31, 19.84 (main field, under bank 3)
     - ``u_l3_filter.tag[15]``
     - 178.85, 22.81 (main field, under bank 3)
   * - func
     - FF
     - setup
     - +234.9
     - ``rpt_ready``
     - 182.75, 148.46 (north edge pin)
     - ``u_report_if.report_sent``
     - 185.92, 132.98 (tone row, channel 3)
   * - func
     - FF
     - hold
     - +11.5
     - ``u_fft_engine.read_bank_1[2]``
     - 78.22, 50.09 (main field, under channel 1)
     - ``u_fft_engine.read_bank_1[1]``
     - 78.22, 51.17 (main field, under channel 1)
   * - shift
     - SS
     - setup
     - +542.6
     - ``u_reg_if.cfg_kcoef[12]``
     - 134.00, 9.04 (main field, under channel 2)
     - ``u_sequencer.filter_k[0]``
     - 162.62, 30.65 (main field, under bank 6)
   * - shift
     - SS
     - hold
     - +30.5
     - ``u_l3_filter.tag[12]``
     - 179.31, 19.84 (main field, under bank 3)
     - ``u_l3_filter.tag[15]``
     - 178.85, 22.81 (main field, under bank 3)
   * - shift
     - FF
     - setup
     - +679.5
     - ``rst_n``
     - 114.97, 0.04 (south edge pin)
     - ``u_rst_core.sync_stage[1]``
     - 118.21, 2.83 (main field, under bank 2)
   * - shift
     - FF
     - hold
     - +11.5
     - ``u_fft_engine.read_bank_1[2]``
     - 78.22, 50.09 (main field, under channel 1)
     - ``u_fft_engine.read_bank_1[1]``
     - 78.22, 51.17 (main field, under channel 1)

The worst setup is a working-buffer read into lane 0's operand register,
78 um west of the bank, and rests on the typical-only SRAM view, so it is an
estimate. The worst hold at FF is a scan link between two flops of the
transform. Shift-mode setup at SS is the ``KCOEF`` crossing, bounded at one
``clk`` period.

Project checks
==============

::

    scan shift: all 16 chains shift 1029 cycles as reported
    rtl, with reset / netlist, with reset: rpt_valid, reg_ack, reg_rdata known
    layout figures: within limits (clk 248.8 ps, 30.0 ps; ctrl_clk 94.2 ps, 5.0 ps; SLVT 18.7%)
    latency check: both fixed latencies checked
    ok: 211 north pins of 222.75 x 148.5 um on M5, in the table's order and the DEF's x positions
    ok: 329 pins and the outline of 222.75 x 148.5 um match views/wildebeest_meas_1.0.lef pin for pin
    ok wildebeest_meas.func.sdc: plain SDC, read without a warning, every endpoint constrained
    ok wildebeest_meas.shift.sdc: plain SDC, read without a warning, every endpoint constrained
    ok: 408 spare cells in the DEF as placed, and in 2 netlists

The bus plan with r30's slow-corner SPEF is ``runs/r30_bus_plan.txt``::

    bus                   worst slack (ps)  longest run (um)  allowed (um)  on planned layers (%)
    tone input            135               110.8             121           71
    tone-buffer read      77                104.7             121           87
    canceller write-back  103               111.6             121           65
    reports               102               83.8              122           61
    working-buffer loop   34                112.3             121           -

The equivalence check of the final netlist against the RTL proved them
equivalent. On r30's build the planted-fault targets failed as they should:
``make checks-bad``, ``lib-arcs-bad``, ``power-breakdown-bad``,
``worst-paths-bad``, ``power-sources-bad``, ``lef-match-bad``,
``spare-uses-bad``, ``south-pins-check-bad``, ``path-classes-bad``,
``take-rule-bad`` and ``filter-codes-bad`` (the last two at 832 ps).

r31: release bars
=================

Run r31 is ``signoff run signoff/wildebeest_meas_1200.toml --release`` on
the working tree's build of commit 3221d16, whose final DEF equals r30's,
with the locked files beside it. Under the release bars nothing may be open,
so the capture run fails where r30 listed it::

    PASS  rebuilt      3 of 3 items passed
    PASS  lock         3 of 3 items passed
    ERROR coverage     1 of 2 items passed
    FAIL  bench        15 of 16 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      22 of 24 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF FAIL wildebeest_meas_1200 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults

Every other check passed, the lock and the record of r30's figures among
them. The release bars of release 3.0 therefore fail, for the capture run
alone.

Not checked
===========

- The capture run of the testbench at 832 ps, and coverage and mutants at
  832 ps (open, above).
- The lock check in r30's own checkout (run in a second clean checkout
  beside the locked files instead).
- The DRC deck ran on 69 of the die's 345 windows.
- The comparison with the RTL proved the next state of 11,683 of 12,221
  registers and settled the rest by 64 random runs of 20,000 cycles.
- SRAM timing, power and IR rest on typical-only abstract views and are
  estimates.
