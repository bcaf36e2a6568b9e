==================================================================
r26 to r28: release 2.2, the metal-only ECO of the KCOEF codes
==================================================================

Release 2.2 gives ``KCOEF`` codes 12 and 14 the filter coefficients fc17 and
fc19 of TS 38.331 (*Wildebeest-MEAS specification*, section "Layer-3
filter"). It is made as a metal-only ECO on the final database of release
2.1, with 18 of the 408 spare cells. Release 2.2 is commit 2017388.

The base
========

Every run below builds release 2.1 from the base's sources and scripts,
which the ECO leaves as they are, before it patches. In r27 the base's final
DEF equalled r24's, date lines aside, and ``make base-check`` found its LEF
and both timing models equal to those committed at b5b4434::

    base-check: the base's LEF and timing models equal release 2.1's

The patch
=========

The RTL patch adds two case items in front of the released coefficient
select of ``l3_filter``. ``flow/eco2_plan.py`` simulates the two syntheses,
finds where the patch goes in the base layout, maps the patch (synthesized
onto the spare cells' masters by ``tools/eco2_patch.tcl``) onto named spares
and checks the spliced netlist against the new synthesis::

    plan: 24 of 12177 registers change their next state: u_l3_filter.accumulator[*]
    plan: the patch replaces net u_l3_filter._1652_, driven by u_l3_filter._3939_/Y (AO221x1_ASAP7_75t_R), with 10 loads
    plan: the patch's output equals net u_l3_filter._1693_ of the new synthesis in all 256 combinations of its inputs
    plan: all 12177 registers of the spliced layout take the new synthesis's next state over 1024 states, every combination of the patch's 8 input registers among them
    plan: 18 spares of groups 0_5, 0_6, 1_5, 1_6 around (179.8, 35.1) um, the farthest 43.4 um away

The patch takes 5 ``INVx2``, 4 ``NAND2x1``, 5 ``NOR2x1``, 2 ``OAI22x1`` and 2
``AO22x1``. AOI21 and OAI21 are barred in its synthesis, because the mapping
otherwise took five AOI21 and so five groups. The released AO221 now drives
the patch, and the patch's last inverter (``spare_1_6_2_inv``, 12 um from the
loads) drives the released net and its 10 loads. The ECO stage rewired 58
pins and routed 31 nets again::

    eco: 58 pins rewired, 31 nets to route
    eco: cells added 0, removed 0, resized 0, moved 0
    eco: longest rewired net eco_coefficient__03_, 85.8 um
    eco: worst setup 31.2 ps, worst hold 7.4 ps

The longest net is the inverted ``filter_k[1]`` from ``spare_1_5_2_inv``,
which reaches patch cells in groups 0_6 and 1_6. The two groups nearest the
filter's select hold only four inverters, and the fifth came from 1_5. The
patched path keeps 176.4 ps of setup at SS (300.9 ps before) and 107.6 ps of
hold at FF (88.7 ps before), so it is far from the block's worst paths, and
no buffer was added. The next longest nets are 63.2 um (the inverted
``mul_bit[2]``) and the four ``filter_k`` outputs, 43 to 52 um.

.. image:: r27_eco2_marked.png
   :width: 600
   :alt: routed metal of release 2.2 with the 18 used spare cells marked in red, east of the middle of the main field

The picture (``make eco2-picture``) shows M2 to M7 of release 2.2's GDS with
the four groups' used cells in red, below the filter history on the east
edge.

r26: sign-off in the working tree
=================================

r26 ran ``signoff run signoff/wildebeest_meas_eco2.toml --record`` on the
ECO layout built in the working tree from the sources of e3d4d77 (the RTL
patch then differed in two comment lines), in 28 minutes::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       10 of 10 items passed, 223 s
    PASS  equiv        6 of 6 items passed, 282 s
    PASS  rtl          7 of 7 items passed, 905 s
            note: not a full proof: 584 of 38070 compare points rest on 20000 random cycles (u_fft_engine.operand_a[10], u_fft_engine.operand_a[11], u_fft_engine.operand_a[12] and 581 more)
    PASS  coverage     3 of 3 items passed, 1048 s
    PASS  bench        16 of 16 items passed, 1170 s
    PASS  power        4 of 4 items passed, 1233 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS wildebeest_meas_eco2: 30 passed; not applicable: antenna, levels, faults, record

The frozen figures were ``cells_added`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 31, with
base layers, placement, clock tree, pins, pin order, outline and V7 to M9
kept. The comparison with the new synthesis (``equiv``) proved every point.
The comparison with the RTL settled 584 points by random cycles, against 579
in r23; ``rtl/points.txt`` holds only these kinds, and no point of the
filter's accumulator, coefficient or multiply::

    198 u_fft_engine.partial_low      192 u_fft_engine.partial_high
     50 u_fft_engine.product_im        49 u_fft_engine.out_6
     45 u_fft_engine.operand_a         37 u_fft_engine.product_re
     11 u_l3_filter.db_sum              2 u_fft_engine.u_threshold.survive

The 11 ``db_sum`` bits (10 in r23) are the filter's dB conversion, which the
patch does not touch. The filter's lines of r27's ``rtl/points.txt`` begin::

    undecided registers u_l3_filter.db_sum[10]
    undecided registers u_l3_filter.db_sum[11]
    undecided registers u_l3_filter.db_sum[12]

and none of its 584 lines names ``accumulator``, ``mul_bit``, ``filter_k`` or
the patch's nets. ``equiv/points.txt`` is empty.

r27a: the first clean checkout
==============================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` on a fresh worktree of e3d4d77
failed one check::

    ERROR rebuilt      3 of 4 items passed, 0 s
            error run: rebuilt.built: there is no file build/eco2/checks/mask_changes.txt
    SIGNOFF FAIL wildebeest_meas_eco2 (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

The mask change list was made by the project's checks after the sign-off
run. Every other check and every project check passed, and its ECO DEF
equalled r26's, date lines aside. Commit 2017388 makes the list before the
sign-off run.

r27: release 2.2 from a clean checkout
======================================

r27 ran ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a
fresh worktree of 2017388 with an empty build folder, in 23 minutes. It built
release 2.1 as the base, checked it against the views of b5b4434, built and
checked the patch, rerouted the ECO, built the GDS, the views, the mask change
list and the marked picture, proved the final netlist equal to the patched
RTL (``make eco2-equivalence``, EQUIVALENT), and ran the sign-off command and
the project's checks::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        42 of 42 items passed, 182 s
    PASS  frozen       10 of 10 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  bench        16 of 16 items passed, 710 s
    PASS  drc          3 of 3 items passed, 759 s
    PASS  rtl          7 of 7 items passed, 764 s
    PASS  power        4 of 4 items passed, 796 s
    PASS  gatesim      24 of 24 items passed, 890 s
    PASS  ir           2 of 2 items passed, 924 s
    PASS  mutants      2 of 2 items passed, 937 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS wildebeest_meas_eco2: 30 passed; not applicable: antenna, levels, faults, record

The project's checks all passed::

    base-check: the base's LEF and timing models equal release 2.1's
    eco2_plan.py refuses a patch with one coefficient bit flipped as it should
    scan shift: all 16 chains shift 1029 cycles as reported
    vt mix     58466 cells: LVT 17.1%, RVT 72.0%, SLVT 10.9% (at most 25%)
    clk         12098     4-7           254.3      300       36.7       40
    layout figures: within limits
    latency check: both fixed latencies checked
    ok: 329 pins and the outline of 222.75 x 148.5 um match views/wildebeest_meas_1.0.lef pin for pin
    ok: 408 spare cells in the DEF as placed, and in 2 netlists, 18 of them in use as build/eco2/patch/spare_uses.csv lists
    ok: 12 of 42 layers differ, all of them ECO layers, list in build/eco2/checks/mask_changes.txt (41 s)

The bus plan, measured with the run's slow-corner SPEF, kept every stage's
slack at or above zero (worst +50 ps, the working-buffer loop) and the
longest run at 113.3 um against 121 um, as in r23. The base's final DEF
equals r24's and the ECO's final DEF equals r26's, date lines aside, and the
marked picture is the same file.

.. list-table:: Release 2.1 against release 2.2
   :header-rows: 1

   * - figure
     - r23 (release 2.1)
     - r27 (release 2.2)
   * - setup, func SS
     - +40.2 ps
     - +40.2 ps
   * - hold, func FF
     - +7.4 ps
     - +7.4 ps
   * - workload power
     - 75.238 mW
     - 75.239 mW
   * - cell area
     - 9,434.8 um2
     - 9,434.8 um2
   * - ``clk`` insertion and skew, sign-off
     - 230.2 ps, 39.5 ps
     - 230.2 ps, 39.5 ps
   * - ``clk`` insertion and skew, own check
     - 254.3 ps, 36.8 ps
     - 254.3 ps, 36.7 ps
   * - static IR drop
     - 1.65%
     - 1.65%
   * - synthesized cells
     - 51,080
     - 51,126 (the patched RTL)
   * - compare points on random cycles (``rtl``)
     - 579
     - 584
   * - nets rerouted, cells changed
     - a new layout
     - 31, none

Worst setup and hold path of each mode and corner, with where both ends sit
on the floorplan (``make worst-paths``). They are release 2.1's paths, in the
transform under bank 4; the patched filter path is not among them.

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
     - +332.0
     - ``u_fft_engine.g_bank[1].u_bank.u_macro``
     - 107.22, 61.52 (main field, working buffer)
     - ``u_fft_engine.operand_a[98]$_DFFE_PP_``
     - 47.49, 31.19 (main field, under bank 4)
   * - func
     - FF
     - hold
     - +7.4
     - ``u_fft_engine.operand_a[100]$_DFFE_PP_``
     - 45.22, 34.97 (main field, under bank 4)
     - ``u_fft_engine.operand_a[101]$_DFFE_PP_``
     - 44.36, 35.23 (main field, under bank 4)
   * - func
     - SS
     - setup
     - +40.2
     - ``u_fft_engine.operand_b[100]$_DFFE_PP_``
     - 17.58, 27.95 (main field, under bank 0)
     - ``u_fft_engine.partial_low[171]$_DFFE_PP_``
     - 4.18, 13.37 (main field, under bank 0)
   * - func
     - SS
     - hold
     - +22.4
     - ``u_fft_engine.operand_a[100]$_DFFE_PP_``
     - 45.22, 34.97 (main field, under bank 4)
     - ``u_fft_engine.operand_a[101]$_DFFE_PP_``
     - 44.36, 35.23 (main field, under bank 4)
   * - func
     - TT
     - setup
     - +234.1
     - ``u_fft_engine.g_bank[1].u_bank.u_macro``
     - 107.22, 61.52 (main field, working buffer)
     - ``u_fft_engine.operand_a[97]$_DFFE_PP_``
     - 47.49, 33.08 (main field, under bank 4)
   * - func
     - TT
     - hold
     - +12.6
     - ``u_fft_engine.operand_a[100]$_DFFE_PP_``
     - 45.22, 34.97 (main field, under bank 4)
     - ``u_fft_engine.operand_a[101]$_DFFE_PP_``
     - 44.36, 35.23 (main field, under bank 4)
   * - shift
     - FF
     - setup
     - +848.6
     - ``rst_n``
     - 114.97, 0.04 (south edge pin)
     - ``u_rst_core.sync_stage[1]$_DFF_PN0_``
     - 123.01, 5.54 (main field, under bank 2)
   * - shift
     - FF
     - hold
     - +7.4
     - ``u_fft_engine.operand_a[100]$_DFFE_PP_``
     - 45.22, 34.97 (main field, under bank 4)
     - ``u_fft_engine.operand_a[101]$_DFFE_PP_``
     - 44.36, 35.23 (main field, under bank 4)
   * - shift
     - SS
     - setup
     - +684.4
     - ``u_reg_if.cfg_kcoef[0]$_DFFE_PP_``
     - 135.89, 10.12 (main field, under channel 2)
     - ``u_sequencer.filter_k[0]$_DFFE_PP_``
     - 156.84, 32.53 (main field, under bank 6)
   * - shift
     - SS
     - hold
     - +22.4
     - ``u_fft_engine.operand_a[100]$_DFFE_PP_``
     - 45.22, 34.97 (main field, under bank 4)
     - ``u_fft_engine.operand_a[101]$_DFFE_PP_``
     - 44.36, 35.23 (main field, under bank 4)
   * - shift
     - TT
     - setup
     - +793.0
     - ``u_reg_if.cfg_kcoef[0]$_DFFE_PP_``
     - 135.89, 10.12 (main field, under channel 2)
     - ``u_sequencer.filter_k[0]$_DFFE_PP_``
     - 156.84, 32.53 (main field, under bank 6)
   * - shift
     - TT
     - hold
     - +12.6
     - ``u_fft_engine.operand_a[100]$_DFFE_PP_``
     - 45.22, 34.97 (main field, under bank 4)
     - ``u_fft_engine.operand_a[101]$_DFFE_PP_``
     - 44.36, 35.23 (main field, under bank 4)

r28: the release bars
=====================

r28 ran ``signoff run signoff/wildebeest_meas_eco2.toml --release -j 8`` on
r27's build, with r27's figures in ``runs/signoff.csv``, in 29 minutes::

    PASS  bench        16 of 16 items passed, 1088 s
    PASS  coverage     3 of 3 items passed, 1105 s
    PASS  gatesim      24 of 24 items passed, 1556 s
    PASS  mutants      2 of 2 items passed, 1722 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wildebeest_meas_eco2: 31 passed; not applicable: antenna, levels, faults

The mutant draw of the release bars left the survivors of release 2.1 (13,
28, 91, 99 and 108), each proved in ``tests/formal`` to change no output
port, also on the RTL of release 2.2 (``make eco2-formal``).

Checks of the change
====================

On the patched copy, in the working tree of the final sources:

- ``make eco2-model-check``: ``selftest: 15 passed, 0 failed`` and
  ``make_cases: 12 passed, 0 failed``, and the self-test fails with the codes
  of release 2.1 planted.
- ``make eco2-filter-codes-bad``: the ``filter_codes`` test fails all six
  faulty copies of the decode (codes 12 or 14 with release 2.1's
  coefficient, one bit of ``COEF_17`` or ``COEF_19`` flipped, code 13 taken
  as 17, a decode of three bits).
- Each of the 32 bits of ``COEF_17`` and ``COEF_19``, flipped one at a time
  in a copy of the patched RTL, failed the ``filter_codes`` test. This was a
  one-off run; ``make eco2-filter-codes-bad`` keeps two of these faults.
- The sign-off mutant draw put no mutant in the changed decode; it caught
  28 of 30 and 17 of 20 in control logic, with the survivors of release 2.1.
- ``make eco2-plan-bad``: the plan refuses a patch with ``COEF_17`` =
  13779 (review finding R52). Before that fix, 26 of 32 such wrong patches
  passed the plan's random simulation.
- ``make eco2-cancel-worst-all``: 576 and 499, as release 2.1.
- ``make eco2-formal``: all 22 proof tasks pass on the RTL of release 2.2,
  so the survivors 13, 28, 91, 99 and 108 still change no output port.
- ``make lib-arcs LIB_ARCS_VIEWS=views/eco2 LIB_ARCS_BASE=b5b4434``: no
  port arc moves by more than 0.1 ps (``scan_out`` and ``tone_valid`` at
  SS).
- The mask change list::

    changed: 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4, 50/0 M5, 55/0 V5, 60/0 M6, 65/0 V6, 70/0 M7
    result: PASS

  M1 and every layer below it, V7, M8, M9 and the pins are unchanged.
  ``make eco2-checks-bad`` shows the script failing on a cell moved by one
  site (``MISS layer 2/0 (fin drawing) differs`` and 13 more).
- CI (``.ci/run`` with an empty home) passed on a clean worktree of
  e3d4d77 in 21 minutes, with a sign-off run beside it.

What was not run
================

- No ATPG: the scan patterns of release 2.2 are not generated here.
- The bench checks ``F_sinr`` of the ``filter_codes`` case only against the
  model, through the reports and the final history read, and the case has
  no missed detection, cancellation or ingress under a load.
- Releases 1.0, 1.1 and 2.0 were not rebuilt in these runs.
