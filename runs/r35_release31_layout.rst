===================================
r35: first layout of release 3.1
===================================

Run r35 is ``make layout THREADS=8`` and ``make views`` on commit f78c2fa,
the RTL of release 3.1 with release 3.0's floorplan, scripts and
constraints, followed by the sign-off command's layout, timing and logic
groups (``--only``, two runs) and the path-class timer. The layout took
2 min 14 s. The testbench of release 3.1 was not ready yet, so this run has
no bench, coverage or mutant figures (run r36).

Verdict of the partial runs
===========================

::

    PASS  placement    4 of 4 items passed
    PASS  crossings    9 of 9 items passed
          note: listed with a reason, and not verified: static/u_reg_if.cfg_kcoef
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    figures: cell_area_um2=9693.5 power_mw=81.242 setup_slack_ns=0.029571 hold_slack_ns=0.012044

The second partial run gave::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       15 of 15 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed

The goals check failed only because the bench figures were not measured in
these partial runs. The crossing check lists the static crossing of
``u_reg_if.cfg_kcoef`` and ``cfg_kcoef_sinr`` under one entry with the
written reason of both, and found 151 crossing bits (119 in release 3.0).

Against release 3.0
===================

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (r33)
     - release 3.1 (r35)
   * - setup at SS, func / shift
     - +34.4 / +542.6 ps
     - +29.6 / +501.8 ps
   * - hold at FF / SS
     - +11.5 / +30.5 ps
     - +12.0 / +31.6 ps
   * - gating setup SS / hold FF (``make gating-slack``)
     - +93.7 / +39.0 ps
     - +91.6 / +26.8 ps
   * - workload power, clock tree buffers
     - 82.13 mW, 5.17 mW
     - 81.24 mW, 4.05 mW
   * - cell area
     - 9,811.6 um2
     - 9,693.5 um2
   * - cells synthesized / placed
     - 53,888 / 62,331
     - 53,236 / 60,696
   * - ``clk`` buffers built by the tree builder, levels
     - 1,037, 6 to 8
     - 449, 6 to 9
   * - ``clk`` insertion and skew, sign-off figure
     - 226.0, 32.1 ps
     - 246.6, 29.0 ps
   * - IR drop, ``VSS`` / ``VDD``
     - 1.80% / 1.58%
     - 1.79% / 1.58%
   * - registers / ``ctrl_clk`` scan flops
     - 12,177 / 120
     - 12,217 / 152

Three figures moved by more than noise, and each has a cause.

Synthesis. The synthesized netlist is 652 cells smaller, and most of the
difference is in units whose RTL did not change (``u_fft_engine`` 24,060 to
23,605 cells, ``u_tone_buffer`` 13,370 to 13,254, ``u_canceller`` 3,446 to
3,342), while ``u_reg_if`` grew from 292 to 381. Synthesis maps the flat
design in one pass, so a change in one unit moves the mapping of the
others. The same RTL gives the same netlist: release 3.0, rebuilt with
``make layout THREADS=8`` in a worktree of ec0a1a2 during this run, gave
r30's final DEF byte for byte.

Clock tree. The tree builder, with the settings of release 3.0, made 449
buffers on ``clk`` where release 3.0 had 1,037, with leaf buffers of up to 40
sinks instead of 21 and one more level::

    release 3.0   Created 1037 clock buffers.  Max level of the clock tree: 8.
                  Latency 233.4 - 250.2 ps, skew 16.8 ps, wire 30455 um
    release 3.1   Created 449 clock buffers.   Max level of the clock tree: 9.
                  Latency 254.1 - 271.3 ps, skew 17.2 ps, wire 28039 um

It chooses its clusters from the placement of the sinks, and the new
placement led it to fewer, larger clusters. The insertion rose by about
20 ps, still under the 300 ps target, the skew stayed under 30 ps, and the
clock tree's power fell by 1.1 mW, which is most of the 0.9 mW by which the
block's power fell. The 588 fewer clock buffers and the smaller netlist
give most of the 1,635 fewer placed cells and of the 118 um2 less cell area.

Setup. The worst functional path is still a working-buffer SRAM read into
``u_fft_engine.operand_a``, now +29.6 ps at sign-off (+26.1 ps with the
flow's timer) against +34.4 ps. The class was +31.5 ps on release 3.0's
database with the same timer, so it lost 5.4 ps to the new placement and
tree, and every path class keeps more than 26 ps.

Filter paths (R72)
==================

The path-class timer on both final databases (``make path-classes
CLASSES_DB=.../final/wildebeest_meas.odb CLASSES_SLACK=60``) gives the
filter's class +41.6 ps on release 3.1 against +42.4 ps on release 3.0.
Its worst endpoint moved from the history write data to ``mul_operand``,
started by ``mul_pass``, and no filter path starts at the new code register
among the endpoints under 60 ps::

    release 3.0  other, u_l3_filter | 8 | +42.4 | u_l3_filter.tag[10]$_DFFE_PP_/QN to u_l3_filter.u_history.u_macro/wd_in[47]
    release 3.1  other, u_l3_filter | 4 | +41.6 | u_l3_filter.mul_pass$_DFFE_PP_/QN to u_l3_filter.mul_operand[23]$_DFFE_PP_/D

Port arcs
=========

``make lib-arcs LIB_ARCS_BASE=ec0a1a2`` compares the new Liberty models with
release 3.0's. Almost every arc moved by more than 1 ps, because the layout
is new from synthesis on. The clock insertion arcs moved by 2 to 6 ps with
the new tree. The tone inputs moved most: the placement and the repair gave
their port registers other input buffers and a later clock. With release
3.0's timing database and release 3.1's, both at SS with their own
extraction, the path from ``tone_valid`` to ``u_tone_ingress.port_valid``
reads::

    release 3.0  tone_valid (in) -> rebuffer1254 (INVx1) -> rebuffer1253 (INVx2) -> AND2x2 -> D
                 arrival 828.9 ps, capture clock 1037.5 ps, setup 19.2 ps, slack 159.3 ps
    release 3.1  tone_valid (in) -> load_slew319 (BUFx3) -> AND2x2 -> D
                 arrival 779.5 ps, capture clock 1057.6 ps, setup 32.5 ps, slack 215.6 ps

Its setup requirement at SS fell from -10.9 to -71.7 ps and its hold
requirement rose from 84.3 to 150.7 ps. ``tone_data`` and ``tone_tag`` went
the other way (setup -7.5 to +37.0 ps and +9.6 to +73.3 ps), and bit 0 of
``tone_data``, for example, now reaches its port register 69 ps later at
SS. ``reg_req`` setup fell by 38 ps at SS. Its worst path ends at a
clock-gate enable of ``reg_if`` in both releases and is 49 ps shorter in
release 3.1's new netlist of ``reg_if``. Every port still meets the budget of the constraints,
which the ``sdc`` and ``slack`` checks hold in both modes. The whole table
is in *Wildebeest-MEAS integration notes*, section "Changes from release
3.0".

Bus plan
========

A first ``make checks`` on this layout ran the bus plan before any sign-off
extraction of release 3.1 existed. The check then takes placement estimates
and says so (``parasitics: placement estimate``), and it missed the tone
input by 5 ps and the working-buffer read by 0 ps. With r35's routed
extraction at SS (``make bus-plan BUS_SPEF=build/signoff/q31/parasitics/SS.spef``)
every stage meets its budget, with the working-buffer read at +30 ps and
the longest run 108.9 um of 121 um. ``make signoff`` runs the sign-off
command first, so its bus plan uses the routed extraction (r37).

Not checked
===========

The layout picture of this layout is r37's, which rebuilt it from a clean
checkout. The gating checks, the bus plan and the path classes were read on
this run's own build folder, and the partial sign-off runs left out the
function and project groups.
