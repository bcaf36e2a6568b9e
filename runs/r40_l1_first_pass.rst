======================================================
r39 to r41: derivative L1, function and first full pass
======================================================

Derivative L1 is release 3.1 with one butterfly lane at 1.0 ns
(*Wildebeest-MEAS specification*, section "Derivative L1"). These runs took
it from its first one-lane RTL to a signed-off first pass at the outline of
its own netlist.

r39: function at one lane and the two-lane netlist
==================================================

On commit 6394f01 with the bench of a6e2c31, ``signoff run
signoff/wildebeest_meas_l1.toml --only design,bench`` passed all twelve runs
at 1.0 ns (design 14 of 14, bench 16 of 16, 14.0 s of simulation in all).
The twelve locked cases and ``filter_sinr`` gave release 3.1's reports and
history bit for bit.

::

    PASS  bench        16 of 16 items passed, 520 s
    figures: bench_ingress_stall_cycles=0.33 bench_resource_cycles=1152
             bench_cancel_cycles=922 bench_cancel_worst_cycles=923

``make release31-equal`` then synthesized fe3089d's RTL and the current RTL
at two lanes:

::

    release31-equal: build/synth/wildebeest_meas.v equals the netlist of release 3.1's RTL byte for byte

The two-lane bench of ``wildebeest_meas_1200`` passed its twelve runs with
release 3.1's figures (576, 493, 496). The first synthesis of the derivative
at 1.0 ns has 45,358 cells and 7,143.3 um2, with the transform engine at
16,420 cells against 23,605 at two lanes (the spec's table of units). The
synthesis estimate met 1.0 ns by 1 ps, with the worst path from a
working-buffer read into the lane's operand register.

r40: first full pass
====================

``make PART=l1 signoff`` on the content of 535cb77, with the outline derived by the
52% rule (214.65 x 143.10 um), ran every stage to GDS and the whole sign-off
run. Placement met 1.0 ns with ideal clocks (+57 ps in the trial of the same
RTL), and global routing ended with 1 track of overflow after 1,684 on its
first pass. The four channels kept 15.12 um of rows and 46 to 52% density.

::

    SIGNOFF FAIL wildebeest_meas_l1 (not signed off): 28 passed; failed: record
    error run: runs/signoff.csv has no row for wildebeest_meas_l1
    MISS: clk skew 46.1 ps is over 40 ps

.. list-table:: Worst paths of r40 (ps)
   :header-rows: 1

   * - check
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup
     - +43.8, working-buffer bank 1 read to ``operand_a``
     - +331.3
     - +690.8, ``cfg_kcoef`` to ``filter_k_rsrp``
     - +853.3
   * - hold
     - +32.6
     - +11.9, ``mul_operand`` scan path in ``l3_filter``
     - +32.6
     - +11.9

.. list-table:: Figures of r40 (the same in r41)
   :header-rows: 1

   * - figure
     - derivative L1
     - closure target
   * - cells synthesized / placed and routed
     - 45,358 / 51,938
     - at most 96,000
   * - cell area
     - 8,576.9 um2
     - under 9,434.8 um2
   * - workload power
     - 68.25 mW (51.72 mW of it in the macros)
     - at most 75.2 mW
   * - IR drop VDD / VSS
     - 1.15% / 0.84%
     - at most 2%
   * - SLVT share
     - 9.3%
     - at most 25%
   * - ``clk`` insertion / skew (project's check)
     - 246.3 / 46.1 ps
     - 300 / 40 ps
   * - DRC
     - 0 (66 of 330 windows)
     -
   * - bus plan, worst stage / longest run
     - +44 ps (working-buffer loop) / 111.9 um
     - 0 / 121 um
   * - scan
     - 16 chains, 11,640 flops, 990 cycles
     -
   * - coverage lines / branches
     - 99.23% / 96.76%
     - 90%
   * - mutants all / control
     - 90% / 80%, survivors 3, 15, 25, 90, 91, 95, 108
     - 85% / 70%

The ``record`` check failed because the derivative had no row in
``runs/signoff.csv`` yet. The one target missed is the ``clk`` skew of the
project's own check, 46.1 ps against 40 ps, a matter of the clock tree and
not of the RTL. Setup, hold, the port budgets, the cycle goals, power, IR and
area all met the derivative's targets, so the pass called for no RTL change,
and the RTL was frozen with this outline (aa29050).

The layout picture is ``r40_l1_routed.png``. The tone row stands along the
north edge as in release 3.1, 8.1 um narrower, and the main field is 5.4 um
shorter.

.. image:: r40_l1_routed.png
   :width: 600

r41: RTL freeze, recorded
=========================

``make PART=l1 signoff SIGNOFF_FLAGS=--record`` on aa29050, with the outline
fixed in the Makefile, rebuilt the same layout and wrote the derivative's row
of ``runs/signoff.csv``.

::

    SIGNOFF PASS wildebeest_meas_l1: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    MISS: clk skew 46.1 ps is over 40 ps

The sign-off command passes on the first pass. The project's checks pass
except the clock-tree skew, which stands in ``signoff/pending``
(``l1-clk-skew``). Hand-off views of the derivative, its Liberty models and
the closure of the skew are not done in these runs.

Not run or open
===============

- The clock skew target (46.1 ps against 40 ps).
- The seven mutant survivors of r40 have no proof or better test yet.
- The lag of 1 at one lane and the write-back loss of 3 rest on unit sweeps,
  not on a proof, as at two lanes.
- The bench's head-wait term of the one-lane stall count was never reached
  by a probe, and only tail cycles were checked.
