===========================================
r09: SIGNOFF PASS from a clean checkout
===========================================

r09 ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh worktree
of commit 0d0dd4b with an empty build folder. It built synthesis, the layout
at the fixed outline of 222.75 x 148.50 um, the GDS and the hand-off views,
proved the final netlist equal to the RTL, ran the whole sign-off and then
the project's own checks. The pending list was empty, the bench ran its
sixteen tests in twelve runs, and the committed LEF and timing models were
compared with the ones just built.

.. image:: r08_routed.png
   :width: 600

The layout is the same as r08's, cell for cell: the flow repeats exactly, and
every figure that sign-off recorded equals r08's, so ``runs/signoff.csv`` did
not change. The picture is r08's for that reason.

::

    PASS  rebuilt      3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS wildebeest_meas: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r09
   * - setup slack, func SS / shift SS
     - +35.7 ps / +634.6 ps
   * - hold slack, worst (func FF)
     - +12.2 ps
   * - clk insertion, skew (sign-off)
     - 203.4 ps, 18.5 ps
   * - clk insertion, skew (own check)
     - 222.4 ps, 22.3 ps
   * - port skew at the port registers
     - 8.6 ps
   * - static IR drop (estimate)
     - 1.72% (12.1 mV)
   * - power on the workload (estimate)
     - 109.5 mW
   * - placed cells, cell area, utilization
     - 64,876, 9,729 um2, 56.6%
   * - DRC, router violations
     - 0, 0 (42,177 markers in 14 rules that stock blocks break too)
   * - mutants killed (all, control)
     - 93.3%, 85.0%
   * - coverage (lines, branches)
     - 99.2%, 98.4%

The project's own checks passed: scan shift through all 16 chains, the
four-state runs on the RTL and on the synthesized netlist, the layout
figures (SLVT 8.7%), both fixed latencies (4 and 7 edges), the bus plan with
the run's slow-corner SPEF (worst stage +49 ps on the working-buffer read,
longest run 111.6 um against 121 um) and the LEF's north pins against the
front end's order.

On the same build, ``make checks-bad`` showed every one of these checks
failing on its bad input. The scan-shift case first missed its expected
line, which named the 525 stages of a 725-flop chain. The chains now have
729 and 730 flops, so commit 56300fd matches the miss at any length, and the
case then failed as it should (chain 3 shifting unknown bits, chain 9
shifting 529 stages where the report has 729).

Still open after r09: five mutants survive (13, 22, 91, 98 and 105 of this
numbering), and the release bars were not run in this record.

Worst paths
===========

r10 rebuilt this database from a clean checkout with the same figures to the
last digit, so the worst paths of each mode and corner are those of run
record r10, section "Worst paths".
