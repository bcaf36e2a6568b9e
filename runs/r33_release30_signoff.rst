===================================
r33 and r34: release 3.0 signed off
===================================

Run r33 is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
from a clean checkout of commit ec0a1a2, placed beside the locked files so
that the lock check runs. It took 21 minutes. The commit carries the
testbench's clock-phase plan (run record r32), coverage and mutants in the
release configuration, and an empty ``signoff/pending``. The RTL, the
constraints and the layout scripts are those of r30 (commit 3221d16).

Verdict
=======

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       15 of 15 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wildebeest_meas_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every run of the testbench passes at 832 ps on the RTL (bench, 16 of 16
items) and on the synthesized and final netlists from four start states
each (gatesim, 24 of 24). ``make signoff`` ended with status 0, so every
project check passed as well (section "Project checks").

Coverage and mutants ran at 832 ps for the first time::

    coverage lines 99.211 % (at least 90), 1635 of 1648 covered
    coverage branches 98.487 % (at least 90), 716 of 727 covered
    mutants all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 2 set aside)
    mutants control 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

Each of the 56 mutants got the same verdict as in the run at 1.0 ns on the
same RTL (r30's ``make function-1000``): 45 caught, 4 proved equivalent,
2 set aside and 5 survivors, 13, 28, 91, 99 and 108. The run at 832 ps
catches every mutant that the run at 1.0 ns caught. Each survivor has its
proof in ``tests/formal``, and ``tests/formal/run.sh`` passed every proof
and cover on this RTL (3 min 43 s).

The layout equals r30's
=======================

The layout inputs did not change, and the clean checkout rebuilt r30's
layout exactly. The synthesized netlist, the final DEF, the LEF and both
Liberty models equal r30's line for line, date lines aside, and KLayout's
layout comparison found the two GDS files equal. Of the sign-off run's 100
figures, 95 equal r30's. The other five are the four coverage and mutant
figures, which r30 could not measure, and the simulator's run time. The
picture of this layout is therefore r30's (``runs/r30_routed.png``).

.. list-table::
   :header-rows: 1

   * - figure
     - r30
     - r33
   * - setup, func SS / shift SS
     - +34.4 / +542.6 ps
     - +34.4 / +542.6 ps
   * - hold, func FF / func SS
     - +11.5 / +30.5 ps
     - +11.5 / +30.5 ps
   * - clock gating setup SS / hold FF (``make gating-slack``)
     - +93.7 / +39.0 ps
     - +93.7 / +39.0 ps
   * - workload power
     - 82.13 mW
     - 82.13 mW
   * - cell area
     - 9,811.6 um2
     - 9,811.6 um2
   * - IR drop, worst rail
     - 12.6 mV (1.80%)
     - 12.6 mV (1.80%)
   * - ``clk`` insertion and skew, own check
     - 248.8 ps, 30.0 ps
     - 248.8 ps, 30.0 ps
   * - placed cells, SLVT share
     - 62,331, 18.7%
     - 62,331, 18.7%
   * - bus plan, worst stage and longest run
     - +34 ps, 112.3 um
     - +34 ps, 112.3 um
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - not run
     - 99.2%, 98.5%
   * - mutants caught, all and control
     - not run
     - 93.3%, 85.0%

``--record`` wrote the same 17 figures that r30 had written, so
``runs/signoff.csv`` is unchanged.

Project checks
==============

The project's checks ran in the same ``make signoff``::

    scan shift: all 16 chains shift 1029 cycles as reported
    vt mix     62331 cells: LVT 18.9%, RVT 62.4%, SLVT 18.7% (at most 25%)
    clk         12098     5-7           248.8      300       30.0       40
    layout figures: within limits
    ingress         4        4     4096
    loop            7        7    91136
    latency check: both fixed latencies checked
    working-buffer loop   34                112.3             121           -
    ok: 329 pins and the outline of 222.75 x 148.5 um match views/wildebeest_meas_1.0.lef pin for pin
    ok: 408 spare cells in the DEF as placed, and in 2 netlists

``make take-rule-bad`` and ``make filter-codes-bad`` failed their planted
faults with the new testbench at 832 ps, as they must::

    take-rule-bad: the take-rule check fails the faulty copy as it should
    filter-codes-bad: the filter_codes test fails all 6 faulty copies as it should

``signoff lock`` in the working tree gave ``LOCK PASS`` (63 locked files,
the testbench no longer among them).

r34: release bars
=================

Run r34 is ``signoff run signoff/wildebeest_meas_1200.toml --release`` on
r33's checkout and layout. It took 20 minutes::

    PASS  lock         3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS wildebeest_meas_1200: 30 passed; not applicable: frozen, antenna, levels, faults

Every other check passed as in r33. The record check compared the run's
main figures with ``runs/signoff.csv`` and found all 19 within their
bands. Release 3.0 meets the release bars.

Not checked
===========

The DRC deck ran on 69 of the die's 345 windows, as the command draws them.
The command's comparison of the RTL with the final netlist settled 538 of
38,072 compare points by random cycles instead of by proof, and the
equivalence of the final netlist with the synthesized one was proved in
full. Figures at the SRAMs rest on typical-only abstract views and are
estimates. The earlier releases were not rebuilt.
