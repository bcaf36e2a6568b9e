===============================================
r08: sign-off run at the 52% outline
===============================================

r08 is the first whole sign-off run at the fixed outline: the split tone
buffer, the north tone row, synthesis at high effort and the scan pins
beside their chains. It ran ``make signoff SIGNOFF_FLAGS=--record`` at the
default 4 threads on the RTL, flow and constraints of commit 220960d, before
the bench's four newest runs were added, with the old pending rows for
``slack`` and ``rtl`` still listed.

.. image:: r08_routed.png
   :width: 600

Every check passed except the two pending rows themselves, which the command
reports as failures because nothing failed under them::

    FAIL  slack   42 of 43 items passed
          fail pending/*: nothing fails under the pending row wildebeest_meas:slack: remove the row
    FAIL  rtl     7 of 8 items passed
          fail pending/*: nothing fails under the pending row wildebeest_meas:rtl: remove the row
          note: not a full proof: 629 of 34709 compare points rest on 20000 random cycles
    PASS  drc, lvs, ir, routing, electrical, clocks, crossings, mutants, coverage, gatesim ...
    SIGNOFF FAIL wildebeest_meas (not signed off): 26 passed; failed: rtl, slack

Both rows were cleared in commit 220960d. The scan pins now sit under their
chains' ends (at most 44.8 um away in r07's floorplan check), so the
functional scan budget of 0.1 ns is met by placement. The packed operand and
partial-product registers pair by name, and 629 compare points rest on
random cycles, which the check accepts.

.. list-table::
   :header-rows: 1

   * - figure
     - r06 (west field, 36%)
     - r08 (north row, 52%)
   * - die
     - 267.30 x 178.20 um
     - 222.75 x 148.50 um (33,078 um2)
   * - setup slack, func SS
     - -160.9 ps
     - +35.7 ps
   * - setup slack, shift SS
     - +586.6 ps
     - +634.6 ps
   * - hold slack (worst, func FF)
     - +5.9 ps
     - +12.2 ps
   * - IR drop (estimate)
     - 1.44%
     - 1.72%
   * - clk insertion, skew (own check)
     - 265.3 ps, 31.9 ps
     - 222.4 ps, 22.3 ps
   * - SLVT share
     - 12.0%
     - 8.7%
   * - placed cells, cell area
     - 79,264, 10,802 um2
     - 64,876, 9,729 um2
   * - power (workload, estimate)
     - 116.5 mW
     - 109.5 mW
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - mutants killed (all, control)
     -
     - 93.3%, 85.0%
   * - coverage (lines, branches)
     -
     - 99.2%, 98.4%

The project's own checks passed: the scan shift through all 16 chains
(11,064 flops, 954 shift cycles), the four-state run on the RTL and the
synthesized netlist with no control output unknown after reset, the layout
figures, both fixed latencies (4 edges on 4,096 writes, 7 on 91,136) and the
bus plan. The sign-off run's own bus-plan step timed with placement
parasitics. Run again with the run's slow-corner SPEF (the bus-plan target
now takes it), every stage met:

.. list-table::
   :header-rows: 1

   * - bus
     - worst stage slack
     - longest run (limit)
     - wire on planned layers
   * - tone input
     - +161 ps (bank write register to bank)
     - 111.6 um (121 um)
     - 71%
   * - tone-buffer read
     - +98 ps (bank to read register)
     - 108.2 um (121 um)
     - 86%
   * - canceller write-back
     - +130 ps (acceptance round trip)
     - 108.4 um (121 um)
     - 68%
   * - reports
     - +172 ps (port register to pin)
     - 90.8 um (122 um)
     - 66%
   * - working-buffer loop
     - +49 ps (working buffer read)
     - 103.9 um (121 um)
     - no layers planned

The routed design departs from the plan's register places in four ways,
none of which misses a budget: the tone tag's port registers sit near the
sequencer in the main field instead of in the strip (a 111.6 um run from the
pins), channel 3's station is pulled west to x = 146 um, most bank write
registers sit in the strip rather than beside the write pins, and the report
port register sits about 25 um south-west of its planned place.

Mutant survivors: 13 (threshold sum bit 49), 22 (the load term of a
channel's write-back idle), 91 (a case match of the filter's multiplier
operand), 98 (the descrambler's valid reset) and 105 (the transform's guard
register on ``res_start``). The numbering changed with the split, so these
are not the same mutants as r03's.

Not run or not judged here: the hand-off views, the release bars, and the
bench's four newest runs, which came after this run.
