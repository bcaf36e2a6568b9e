==========================================
r10 and r11: release 1.0
==========================================

Release 1.0 is commit d1b39fc, tagged ``v1.0``. Its design, flow and
constraints are those of r09 (0d0dd4b). The commits between them change
documents, run records and the expected line of one bad-input case.

r10: sign-off from a clean checkout
===================================

r10 ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh worktree
of d1b39fc with an empty build folder::

    PASS  rebuilt      3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS wildebeest_meas: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make exit 0

Every figure that sign-off records equals r09's, so ``runs/signoff.csv`` did
not change, and each figure of the README's targets table was compared with
r10's report and matched: setup +35.7 ps (func SS) and +634.6 ps (shift SS),
hold +12.2 ps (func FF), IR 1.72% (12.1 mV), power 109.5 mW, 64,876 placed
cells, 57,764 synthesized, 33,078 um2 of die, clk insertion 203.4 ps and skew
18.5 ps, port skew 8.6 ps, 93.3% and 85.0% of mutants, 99.2% of lines and
98.4% of branches, and 576, 470 and 19 cycles.

The project's checks passed as in r09::

    scan shift: all 16 chains shift 954 cycles as reported
    vt mix     64876 cells: LVT 16.6%, RVT 74.6%, SLVT 8.7% (at most 25%)
    clk         10967     4-5           222.4      300       22.3       40
    latency check: both fixed latencies checked
    tone input            161               111.6             121           71
    working-buffer loop   49                103.9             121           -
    ok: 211 north pins of 222.75 x 148.5 um on M5, in the table's order and the DEF's x positions

The bus plan that r10 measured is line for line the one kept in
``runs/r09_bus_plan.txt``, so that record is also release 1.0's.

r11: release bars
=================

r11 ran ``signoff run signoff/wildebeest_meas.toml --release`` on r10's build,
with its own output folder. Every release bar passed, and the figures agreed
with ``runs/signoff.csv``::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 818 s
    PASS  ir           2 of 2 items passed, 1101 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wildebeest_meas: 30 passed; not applicable: frozen, antenna, levels, faults

Not part of the release: the tests and proofs for the surviving mutants,
which came after the tag (commit 79c89ac), and the DRC deck's other windows,
since it ran on 69 of the die's 345 as on every run.
