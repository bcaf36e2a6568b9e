=====================================
r12: first sign-off of the ECO layout
=====================================

r12 ran ``make signoff-eco1 SIGNOFF_FLAGS=--record THREADS=4`` on the working
tree that was committed as 45c689d, with patches 01 to 04 of ``eco/`` and the
first version of the bench patch. It was the first run of the ECO stage
through the whole sign-off of ``wildebeest_meas_eco1``.

.. image:: r12_eco1.png
   :width: 600
   :alt: ECO layout, the same floorplan as release 1.0 with 43 cells added in the main field

The ECO stage took 15 s on 8 threads. The netlist update found 27 inputs of
registers, macros and ports that get another signal, proved 10,538 nets equal
and gave up on none, and replaced 37 released cells by 43. Every released cell
stayed in its place, and the five new flops joined their chains beside their
nearest released flop (0.3 to 1.9 um away)::

    eco: u_canceller.capture_open$_DFF_P_ joins the clk chain after u_canceller.tap_data\[41\]$_DFFE_PP_, 1.9 um away
    eco: u_tone_ingress.accepted_half$_DFF_P_ joins the clk chain after u_sequencer.half_number\[0\]\[2\]$_DFFE_PP_, 0.3 um away
    eco: worst setup 26.6 ps, worst hold 12.8 ps after routing
    eco: cells added 43, removed 37, resized 0, moved 0

Sign-off passed every check but one::

    PASS  frozen       7 of 7 items passed
    PASS  slack        42 of 42 items passed
    FAIL  gatesim      12 of 24 items passed
      fail synth/test=workload: fails from seed2: BENCH FAIL: 1 errors in test workload,
      after: ERROR 1.0 ns (edge 1): map entry 71 written with no register write outstanding
    SIGNOFF FAIL wildebeest_meas_eco1 (not signed off): 29 passed; failed: gatesim

The twelve runs on the final netlist passed. Each of the twelve runs on the
patched synthesis failed from the second random start, at the first edge:
there the resource-map SRAM is written before any reset has acted, and the
bench's map monitor judges every write from time zero. Release 1.0's synthesized netlist happened not to
write there from the same seed, because its flops take other random values.
The fault is the bench's: it judges an output before reset, which the
sign-off command's gate simulation rules out. The bench patch now ignores
macro accesses until the first reset has acted, and r13 is the run after that
fix.

The project's checks all passed on the ECO layout::

    scan shift: all 16 chains shift 957 cycles as reported
    layout figures: within limits
    latency check: both fixed latencies checked
    ok: 211 north pins of 222.75 x 148.5 um on M5, in the table's order and the DEF's x positions
    ok wildebeest_meas.func.sdc: plain SDC, read without a warning, every endpoint constrained

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r10)
     - r12
   * - setup, func SS
     - +35.7 ps
     - +35.7 ps
   * - hold, func FF
     - +12.2 ps
     - +12.2 ps
   * - placed cells
     - 64,876
     - 64,882
   * - synthesized cells
     - 57,764
     - 58,183
   * - power, IR drop
     - 109.5 mW, 1.72%
     - 109.5 mW, 1.72%
   * - cells added, removed, moved
     - -
     - 43, 37, 0
   * - nets rerouted
     - -
     - 218
   * - router violations, DRC
     - 0, clean
     - 0, clean

The review of the changed specification (R27 to R34) came in during this run
and added patch 05, so r12's layout is not the one of release 1.1.

``make worst-paths`` on r12's sign-off run lists, for every mode and corner,
the same worst setup and hold paths as release 1.0 (run record r10, section
"Worst paths") and release 1.1 (run record r13), with the same slacks but for
shift-mode setup at SS, which reads +634.6 ps here. The ECO touched none of
these paths.
