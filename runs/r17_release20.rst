============================================================
r17 and r18: release 2.0 from a clean checkout, and its bars
============================================================

Release 2.0 is commit 8994c64. Releases are named by their commit, and the
repository carries no release tag. The commits after it add run records,
documents and proofs. Of the files that the build reads, only the recipe of
CI's four-state run in the Makefile changes, which ``make signoff`` does not
run.

r17: sign-off from a clean checkout
===================================

r17 ran ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a
fresh worktree of 8994c64 with an empty build folder and an empty home, in 23
minutes. It rebuilt synthesis, every layout stage, the GDS, the views and the
final equivalence check, ran the sign-off command and then the project's own
checks::

    PASS  slack        42 of 42 items passed, 205 s
    PASS  lvs          7 of 7 items passed, 241 s
    PASS  bench        16 of 16 items passed, 680 s
    PASS  drc          3 of 3 items passed, 718 s
    PASS  mutants      2 of 2 items passed, 862 s
    PASS  ir           2 of 2 items passed, 1053 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wildebeest_meas: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make exit 0

The project's checks all passed::

    scan shift: all 16 chains shift 1029 cycles as reported
    vt mix     70496 cells: LVT 16.1%, RVT 74.8%, SLVT 9.1% (at most 25%)
    clk         12098     4-7           221.7      300       29.6       40
    latency check: both fixed latencies checked
    ok: 329 pins and the outline of 222.75 x 148.5 um match views/wildebeest_meas_1.0.lef pin for pin
    ok: 408 spare cells in the DEF as placed, and in 2 netlists
    ok wildebeest_meas.func.sdc: plain SDC, read without a warning, every endpoint constrained

The stage times were 1 to 25 s each (cts 24 s, eco 25 s), and the equivalence
checker proved the final netlist, spare cells included, equal to the RTL.
Every layout, timing, power and IR figure equals r16's to the last digit,
because the flow repeats exactly at 8 threads and the sources of the layout
did not change between the two. The committed views equal the rebuilt ones
(``rebuilt``, 3 of 3). The bench of 8994c64 differs from r16's by the tests
for mutant 25, so the mutant figure rose from 90.0% to 93.3%; the six
survivors and their answers are those of r16 without mutant 25.

The bus plan of this run is kept in ``runs/r17_bus_plan.txt``. Its summary::

    bus                   worst slack (ps)  longest run (um)  allowed (um)  on planned layers (%)
    tone input            230               118.7             121           68
    tone-buffer read      118               118.7             121           86
    canceller write-back  124               118.7             121           63
    reports               197               100.4             122           65
    working-buffer loop   49                107.8             121           -

An earlier attempt at the same command on 10f5f9c stopped in the bench,
coverage, mutant, gate-level and power groups: the sign-off command's
simulator build of the bench ended with an internal fault on a localparam
array of unpacked structs in ``stall_count``. The bench had been run with
another build of the simulator only. 8994c64 makes that struct packed, and
the bench then built and passed.

r18: release bars
=================

r18 ran ``signoff run signoff/wildebeest_meas.toml --release -j 6`` on r17's
build, with its own output folder and with ``runs/signoff.csv`` as r17 wrote
it. Every release bar passed, and the recorded figures agreed::

    PASS  ir           2 of 2 items passed, 1401 s
    PASS  drc          3 of 3 items passed, 1740 s
    PASS  mutants      2 of 2 items passed, 1900 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wildebeest_meas: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff/pending`` was empty for both runs.

The whole cancel_worst set
==========================

``make cancel-worst-all THREADS=3`` ran every probe of 8994c64's bench on its
RTL (2,370 write-back and 2,211 load probes) and passed::

    cancel_worst write-back, full rate: 496 extra cycles at most, from full rate from -39 on resource 20 (entry 40) (4 probes)
    cancel_worst write-back, periodic: 499 extra cycles at most, from 1111110 from -38 on resource 270 (entry 40) (1880 probes)
    cancel_worst write-back, random gaps: 492 extra cycles at most, from random gaps 25% seed 8 from -40 on resource 300 (entry 40) (24 probes)
    cancel_worst write-back, start beats in consecutive cycles: 496 extra cycles at most, from 20 start beats in a row from 0, then the full rate on resource 280 (entry 40) (65 probes)
    cancel_worst write-back, N <= 128: 476 extra cycles at most, from N = 128, full rate from -39 on resource 20 (entry 40) (174 probes)
    cancel_worst load, periodic: 576 cycles at most to the next load, from 10 from -40 on resource 5 (entry 45) (1880 probes)
    FIGURE cancel_worst_cycles 499
    BENCH PASS

Every class of load probe, start beats included, stayed at 576 cycles.

Not checked: the DRC deck's other windows, since it ran on its usual 69 of
345.
