==========================================
r10 and r11: release 1.0
==========================================

Release 1.0 is commit d1b39fc. Releases are named by their commit, and the
repository carries no release tag. Its design, flow and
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
which came after the release (commit 79c89ac), and the DRC deck's other windows,
since it ran on 69 of the die's 345 as on every run.

Worst paths
===========

The run records give the worst slack of each mode and corner, but not the path
behind it. The table below lists the worst setup and hold path of each mode
and corner of release 1.0, with the centre of the cell, macro or pin at each
end and the region that holds it. The regions are those of
*Wildebeest-MEAS specification*, section "Floorplan", taken from the macros of
the final DEF: the tone row with its banks and channels, the north strip above
it and the main field below it. In the main field a point is named by the
macro whose halo holds it, or else by the bank or channel of the row above it.

The reports come from a run of
``signoff run signoff/wildebeest_meas.toml --only sdc,slack -j 4 --out OUT``
on r10's layout in ``build/final``, with an output folder of its own. Its
configuration differs from r10's only by the entry that holds the pins of
chain 15 to 2.0 ns in functional mode, which changes no timing, and its worst
slacks equal r10's::

    PASS  slack        42 of 42 items passed, 567 s
    PASS  sdc          21 of 21 items passed, 1055 s
    figures: period_ns=1 setup_slack_ns=0.035711 hold_slack_ns=0.012209

The table was printed by
``make worst-paths WORST_PATHS_RUN=OUT WORST_PATHS_FLAGS=--rst``
(``scripts/worst_paths.py``).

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
     - +634.6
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

Every worst path lies in the main field. At SS the functional setup path runs
inside the transform under channel 0. At TT and FF it starts at bank 3 of the
working buffer and ends under bank 4, 72 um west and 20 um north of it. The worst late path of
shift mode is the same at every corner: the crossing from ``cfg_kcoef`` in
``ctrl_clk`` to the sequencer's ``filter_k`` in ``clk``, held to its 1 ns
bound. Every worst hold path is a scan link that ends at the SI pin of a
neighbouring flop, 0.7 to 3.6 um apart, and both modes share them.

The script takes the path of least slack in each report and fails unless
that slack equals the run's own figure for the mode and corner, so a report
that lacks its worst path is caught. A recovery or output path would stand in
the setup column if it were the worst late path. In this run none was.

Not checked: the positions are centres of cells and macros, not of the pins
on the path, so a macro end can lie up to half the macro's size from its pin.
