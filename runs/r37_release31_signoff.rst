===================================
r37 and r38: release 3.1 signed off
===================================

Run r37 is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
from a clean checkout of commit fe3089d, placed beside the locked files so
that the lock check runs. It took 27 minutes. The commit holds the RTL of
release 3.1 (r35), the model, the ``filter_sinr`` case and the testbench
(r36), the committed Liberty models and an empty ``signoff/pending``.

.. image:: r37_routed.png
   :width: 600
   :alt: release 3.1, the routed block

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
    PASS  crossings    9 of 9 items passed
    PASS  grid         7 of 7 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  macros       15 of 15 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wildebeest_meas_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every run of the testbench, the new ``filter_sinr`` test and the twelve
locked cases among them, passes at 832 ps on the RTL (bench, 16 of 16) and
on the synthesized and final netlists from four start states each (gatesim,
24 of 24). ``make signoff`` ended with status 0, so every project check
passed as well (section "Project checks"). The crossing check took
``KCOEF_SINR`` with the written reason of ``KCOEF``::

    crossings: note: listed with a reason, and not verified: static/u_reg_if.cfg_kcoef

Coverage and mutants equal r36's: 99.215% of lines and 98.499% of
branches, 93.3% of all mutants and 85.0% of the control mutants, with the
survivors 13, 28, 91, 99 and 108, each proved in ``tests/formal``.

The layout equals r35's
=======================

The clean checkout rebuilt r35's layout exactly: the synthesized netlist,
the final DEF and the LEF equal r35's byte for byte, and both Liberty models
equal the committed ones. The figures are therefore those of r35, whose
record gives the cause of every figure that moved from release 3.0 (the
synthesis of the flat design and a clock tree of fewer, larger clusters).

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (r33)
     - release 3.1 (r37)
   * - setup, func SS / shift SS
     - +34.4 / +542.6 ps
     - +29.6 / +501.8 ps
   * - hold, func FF / func SS
     - +11.5 / +30.5 ps
     - +12.0 / +31.6 ps
   * - clock gating setup SS / hold FF (``make gating-slack``, r35)
     - +93.7 / +39.0 ps
     - +91.6 / +26.8 ps
   * - workload power
     - 82.13 mW
     - 81.24 mW
   * - cell area
     - 9,811.6 um2
     - 9,693.5 um2
   * - IR drop, ``VSS`` / ``VDD``
     - 1.80% / 1.58%
     - 1.79% / 1.58%
   * - ``clk`` insertion and skew, own check
     - 248.8 ps, 30.0 ps
     - 263.4 ps, 27.4 ps
   * - placed cells, SLVT share
     - 62,331, 18.7%
     - 60,696, 18.5%
   * - bus plan, worst stage and longest run
     - +34 ps, 112.3 um
     - +30 ps, 108.9 um
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 99.2%, 98.5%
     - 99.2%, 98.5%
   * - mutants caught, all and control
     - 93.3%, 85.0%
     - 93.3%, 85.0%

The worst setup path in shift mode is now the crossing of the new register,
from ``u_reg_if.cfg_kcoef_sinr[3]`` to ``u_sequencer.filter_k_sinr[3]``,
under the crossing bound of one ``clk`` period (832 ps). In release 3.0 it
was the same crossing of ``KCOEF`` (``cfg_kcoef[12]`` to ``filter_k[0]``).
The new path keeps 40.8 ps less than the old one, +501.8 ps under the
bound.

``--record`` wrote 17 figures, and eight of them changed in
``runs/signoff.csv``: cell area, power, setup and hold slack, synthesized
cells, wire length, timed and excepted endpoints.

Worst paths
===========

The worst setup and hold path of each mode and corner (``make worst-paths
WORST_PATHS_FLAGS=--rst`` on r37's run):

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
     - +226.1
     - ``rpt_ready``
     - 182.75, 148.46 (north edge pin)
     - ``u_report_if.report_sent$_SDFF_PP0_``
     - 176.99, 79.78 (main field, under bank 3)
   * - func
     - FF
     - hold
     - +12.0
     - ``u_fft_engine.partial_low[3]$_DFFE_PP_``
     - 25.79, 21.73 (main field, under channel 0)
     - ``u_fft_engine.partial_low[4]$_DFFE_PP_``
     - 25.84, 21.46 (main field, under channel 0)
   * - func
     - SS
     - setup
     - +29.6
     - ``u_fft_engine.g_bank[2].u_bank.u_macro``
     - 115.58, 33.44 (main field, working buffer)
     - ``u_fft_engine.operand_a[20]$_DFFE_PP_``
     - 55.11, 30.38 (main field, under bank 4)
   * - func
     - SS
     - hold
     - +31.6
     - ``u_tone_buffer.g_channel[1].u_channel.flight_load[1]$_DFF_P_``
     - 132.06, 87.62 (main field, under channel 2)
     - ``u_tone_ingress.port_tag[7]$_DFF_P_``
     - 133.03, 86.81 (main field, under channel 2)
   * - func
     - TT
     - setup
     - +168.8
     - ``u_fft_engine.g_bank[2].u_bank.u_macro``
     - 115.58, 33.44 (main field, working buffer)
     - ``u_fft_engine.operand_a[20]$_DFFE_PP_``
     - 55.11, 30.38 (main field, under bank 4)
   * - func
     - TT
     - hold
     - +19.3
     - ``u_fft_engine.operand_b[50]$_DFFE_PP_``
     - 39.66, 23.90 (main field, under channel 0)
     - ``u_fft_engine.operand_b[52]$_DFFE_PP_``
     - 40.04, 22.27 (main field, under bank 4)
   * - shift
     - FF
     - setup
     - +669.5
     - ``rst_n``
     - 114.97, 0.04 (south edge pin)
     - ``u_rst_core.sync_stage[1]$_DFF_PN0_``
     - 119.07, 2.29 (main field, under bank 2)
   * - shift
     - FF
     - hold
     - +12.0
     - ``u_fft_engine.partial_low[3]$_DFFE_PP_``
     - 25.79, 21.73 (main field, under channel 0)
     - ``u_fft_engine.partial_low[4]$_DFFE_PP_``
     - 25.84, 21.46 (main field, under channel 0)
   * - shift
     - SS
     - setup
     - +501.8
     - ``u_reg_if.cfg_kcoef_sinr[3]$_DFFE_PP_``
     - 137.51, 7.43 (main field, under channel 2)
     - ``u_sequencer.filter_k_sinr[3]$_DFFE_PP_``
     - 146.75, 30.10 (main field, under channel 2)
   * - shift
     - SS
     - hold
     - +31.6
     - ``u_tone_buffer.g_channel[1].u_channel.flight_load[1]$_DFF_P_``
     - 132.06, 87.62 (main field, under channel 2)
     - ``u_tone_ingress.port_tag[7]$_DFF_P_``
     - 133.03, 86.81 (main field, under channel 2)
   * - shift
     - TT
     - setup
     - +615.8
     - ``u_reg_if.cfg_kcoef_sinr[3]$_DFFE_PP_``
     - 137.51, 7.43 (main field, under channel 2)
     - ``u_sequencer.filter_k_sinr[3]$_DFFE_PP_``
     - 146.75, 30.10 (main field, under channel 2)
   * - shift
     - TT
     - hold
     - +19.3
     - ``u_fft_engine.operand_b[50]$_DFFE_PP_``
     - 39.66, 23.90 (main field, under channel 0)
     - ``u_fft_engine.operand_b[52]$_DFFE_PP_``
     - 40.04, 22.27 (main field, under bank 4)

Project checks
==============

The project's checks ran in the same ``make signoff``::

    scan shift: all 16 chains shift 1030 cycles as reported
    vt mix     60696 cells: LVT 18.6%, RVT 62.9%, SLVT 18.5% (at most 25%)
    clk         12106     4-8           263.4      300       27.4       40
    ctrl_clk      154     2-3           101.9      200       10.0       30
    layout figures: within limits
    ingress         4        4     4096
    loop            7        7    91136
    latency check: both fixed latencies checked
    working-buffer loop   30                99.9              121           -
    ok: 329 pins and the outline of 222.75 x 148.5 um match views/wildebeest_meas_1.0.lef pin for pin
    ok: 408 spare cells in the DEF as placed, and in 2 netlists

``make cancel-worst-all`` on this RTL gave 496 extra cycles at most for a
cancelled resource's write-back under start beats and 576 cycles to the
next load, with the figure ``cancel_worst_cycles 499``, as in release 3.0.
``make spare-cells`` wrote ``views/spare_cells.csv`` again, and it equals
release 3.0's.

r38: release bars
=================

Run r38 is ``signoff run signoff/wildebeest_meas_1200.toml --release -j 8``
on r37's checkout and layout, with the ``runs/signoff.csv`` that r37 wrote.
It took 38 minutes::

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

Every other check passed as in r37, and its figures equal r37's. The record
check found all 19 main figures within their bands. Release 3.1 meets the
release bars.

Not checked
===========

The DRC deck ran on 69 of the die's 345 windows, as the command draws them.
The command's comparison of the RTL with the final netlist settled 589 of
38,191 compare points by random cycles instead of by proof, and proved the
next state of 11,671 of 12,260 registers. The equivalence of the final
netlist with the synthesized one was proved in full. Figures at the SRAMs
rest on typical-only abstract views and are estimates. The earlier
releases were not rebuilt, apart from release 3.0's layout in r35.
