================================================
r21: where release 2.0's workload power goes
================================================

Release 2.0 (commit eea6eae) draws 111.1 mW on the workload test at the
typical corner, as the sign-off command's power check measures it. Release
2.1 is to recover power, so r21 breaks that figure down by unit and by kind
of cell before anything is changed. r21 built no layout and ran no sign-off
of its own.

The power run
=============

r21 ran ``make power-breakdown POWER_RUN=RUN POWER_FLAGS=--rst``, where RUN
is the output folder of r16's sign-off run. The target runs
``scripts/power_breakdown.py`` on the run's ``report.json`` and
``power/instances.tsv`` (one row per leaf instance) and adds the fixed power
per macro of ``[power] macro_mw`` in ``signoff/wildebeest_meas.limits.toml``,
which the instance table does not hold.

The folder is r16's own. Its record check fails as r16 reports (11 of 18
items), and its mutant figure is r16's 90.0%. The file sums in its
``report.json`` give the RTL, constraints, SRAM models and hand-off views of
eea6eae, with only ``design.json`` and the testbench of 0224cc4. r17 found
every layout, timing, power and IR figure of the same sources equal to r16's
to the last digit, and r19 found the same for eea6eae, so the breakdown
below is that of r19's sign-off power run.

The instance table and the fixed power add up to the run's figure::

    instances 70.145 mW + fixed macro power 41.000 mW = 111.145 mW, power_mw 111.145 mW (+0.00%)

Units are the first level of the hierarchy, with each of the tone buffer's
four channels in a row of its own. The row ``u_tone_buffer`` holds the tone
buffer's cells outside the channels, and ``top`` holds the top-level cells
(fill, taps, the clock tree, hold and port buffers and the spare cells). The
fixed power of a macro is counted in the unit that holds it.

Clock tree buffers are found by name: ``clkbuf_*`` from the tree builder and
``sram_clock_leaf_*`` from ``flow/cts.tcl``. These 370 cells are exactly the
cells other than the three clock gates that the power run's clock group
lists (``power/clocks.log``), and with the clock gates they sum to the run's
``clock_power_mw`` of 4.708 mW. The scan flops and the six reset
synchronizer flops ("other registers") sum to ``sequential_power_mw``,
14.037 mW. Hold buffers are the HB cells, whatever their name.

Every macro figure below, and every total that includes one, is an estimate:
the SRAM views are abstract and typical only, and the fixed power is a
figure of the limits, not a measurement. The activity comes from the
simulator run without cell delays, so glitch power is left out.

Figures and breakdown
=====================

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - power (mW)
     - share
   * - total
     - 111.145
     - 100.0%
   * - clock
     - 4.708
     - 4.2%
   * - sequential
     - 14.037
     - 12.6%
   * - combinational
     - 6.220
     - 5.6%
   * - macro
     - 86.180
     - 77.5%
   * - macro, Liberty views
     - 45.180
     - 40.6%
   * - macro, fixed power
     - 41.000
     - 36.9%
   * - pad
     - 0.000
     - 0.0%
   * - leakage
     - 2.022
     - 1.8%
   * - internal
     - 59.407
     - 53.4%
   * - switching
     - 8.716
     - 7.8%

.. list-table:: Power by unit
   :header-rows: 1

   * - unit
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - fixed (mW)
     - total (mW)
     - share
   * - ``u_fft_engine``
     - 24,670
     - 19.354
     - 3.083
     - 0.558
     - 8.000
     - 30.994
     - 27.9%
   * - ``u_tone_buffer.g_channel[3]``
     - 2,232
     - 6.321
     - 0.175
     - 0.259
     - 6.000
     - 12.754
     - 11.5%
   * - ``u_tone_buffer.g_channel[0]``
     - 2,282
     - 6.321
     - 0.170
     - 0.259
     - 6.000
     - 12.751
     - 11.5%
   * - ``u_tone_buffer.g_channel[2]``
     - 2,296
     - 6.321
     - 0.153
     - 0.259
     - 6.000
     - 12.733
     - 11.5%
   * - ``u_tone_buffer.g_channel[1]``
     - 2,294
     - 6.319
     - 0.147
     - 0.260
     - 6.000
     - 12.726
     - 11.5%
   * - ``u_sequencer``
     - 4,536
     - 4.117
     - 0.002
     - 0.132
     - 3.000
     - 7.250
     - 6.5%
   * - ``u_canceller``
     - 3,734
     - 3.540
     - 0.019
     - 0.134
     - 3.000
     - 6.694
     - 6.0%
   * - top
     - 394,784
     - 1.491
     - 4.625
     - 0.025
     - 0.000
     - 6.142
     - 5.5%
   * - ``u_l3_filter``
     - 3,615
     - 2.455
     - 0.003
     - 0.131
     - 3.000
     - 5.589
     - 5.0%
   * - ``u_tone_buffer``
     - 6,434
     - 1.564
     - 0.216
     - 0.003
     - 0.000
     - 1.783
     - 1.6%
   * - ``u_tone_ingress``
     - 606
     - 0.576
     - 0.089
     - 0.000
     - 0.000
     - 0.665
     - 0.6%
   * - ``u_report_if``
     - 1,989
     - 0.664
     - 0.000
     - 0.000
     - 0.000
     - 0.664
     - 0.6%
   * - ``u_descrambler``
     - 1,298
     - 0.185
     - 0.017
     - 0.001
     - 0.000
     - 0.203
     - 0.2%
   * - ``u_seq_gen``
     - 3,078
     - 0.129
     - 0.014
     - 0.001
     - 0.000
     - 0.144
     - 0.1%
   * - ``u_reg_if``
     - 309
     - 0.036
     - 0.001
     - 0.000
     - 0.000
     - 0.037
     - 0.0%
   * - ``u_rst_core``
     - 7
     - 0.005
     - 0.000
     - 0.000
     - 0.000
     - 0.005
     - 0.0%
   * - ``u_rst_handshake``
     - 7
     - 0.005
     - 0.000
     - 0.000
     - 0.000
     - 0.005
     - 0.0%
   * - ``u_gate_filter``
     - 1
     - 0.001
     - 0.001
     - 0.000
     - 0.000
     - 0.002
     - 0.0%
   * - ``u_gate_transform``
     - 1
     - 0.001
     - 0.001
     - 0.000
     - 0.000
     - 0.002
     - 0.0%
   * - ``u_gate_reference``
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0.0%
   * - ``u_rst_ctrl``
     - 7
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0.0%

.. list-table:: Power by kind of cell
   :header-rows: 1

   * - kind
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - fixed (mW)
     - total (mW)
     - share
   * - SRAM fakeram_256x64
     - 9
     - 24.220
     - 0.006
     - 1.160
     - 27.000
     - 52.386
     - 47.1%
   * - SRAM fakeregfile_64x64
     - 4
     - 14.387
     - 0.111
     - 0.516
     - 8.000
     - 23.013
     - 20.7%
   * - scan flops
     - 12,195
     - 12.901
     - 1.115
     - 0.015
     - 0.000
     - 14.032
     - 12.6%
   * - SRAM fakeram7_128x64
     - 2
     - 4.523
     - 0.000
     - 0.258
     - 6.000
     - 10.780
     - 9.7%
   * - clock tree buffers
     - 370
     - 1.115
     - 3.579
     - 0.010
     - 0.000
     - 4.704
     - 4.2%
   * - logic
     - 37,764
     - 1.841
     - 1.904
     - 0.046
     - 0.000
     - 3.790
     - 3.4%
   * - other buffers and inverters
     - 15,101
     - 0.271
     - 1.798
     - 0.018
     - 0.000
     - 2.087
     - 1.9%
   * - hold buffers
     - 5,057
     - 0.142
     - 0.201
     - 0.000
     - 0.000
     - 0.343
     - 0.3%
   * - other registers
     - 6
     - 0.006
     - 0.000
     - 0.000
     - 0.000
     - 0.006
     - 0.0%
   * - clock gates
     - 3
     - 0.002
     - 0.002
     - 0.000
     - 0.000
     - 0.004
     - 0.0%
   * - fill, tap and decap
     - 383,670
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%

.. list-table:: Ten largest consumers by unit and kind
   :header-rows: 1

   * - unit
     - kind
     - cells
     - total (mW)
     - share
   * - ``u_fft_engine``
     - SRAM fakeregfile_64x64
     - 4
     - 23.013
     - 20.7%
   * - ``u_tone_buffer.g_channel[0]``
     - SRAM fakeram_256x64
     - 2
     - 11.642
     - 10.5%
   * - ``u_tone_buffer.g_channel[1]``
     - SRAM fakeram_256x64
     - 2
     - 11.642
     - 10.5%
   * - ``u_tone_buffer.g_channel[2]``
     - SRAM fakeram_256x64
     - 2
     - 11.642
     - 10.5%
   * - ``u_tone_buffer.g_channel[3]``
     - SRAM fakeram_256x64
     - 2
     - 11.642
     - 10.5%
   * - ``u_canceller``
     - SRAM fakeram_256x64
     - 1
     - 5.819
     - 5.2%
   * - ``u_sequencer``
     - SRAM fakeram7_128x64
     - 1
     - 5.819
     - 5.2%
   * - ``u_l3_filter``
     - SRAM fakeram7_128x64
     - 1
     - 4.961
     - 4.5%
   * - top
     - clock tree buffers
     - 370
     - 4.704
     - 4.2%
   * - ``u_fft_engine``
     - scan flops
     - 3,095
     - 3.836
     - 3.5%

What the breakdown shows
========================

**Macro clock pins.** The 15 macros take 86.2 mW, 77.5% of the block. Of
that, 41.0 mW is the fixed power of the limits, which no change to the
design other than removing a macro can move. The other 45.2 mW comes from
the Liberty views, and 43.1 mW of it is internal power. Each macro clock
pin is charged 1.345 pJ on every edge whatever the enables do, so a pin on
the free-running 1 GHz clock costs 2.69 mW. A tone bank draws 2.82 mW,
which is 2.69 mW of clock pin and 0.13 mW of leakage, and its reads and
writes add about 2 uW. Each of the four working-buffer register files has
two clock pins on the transform clock and draws 3.60 mW of internal power,
so that clock runs for about two thirds of the workload. Stopping a macro's
clock while it is idle is therefore worth up to 2.7 mW a pin in the
sign-off figure. How much of that a real memory would save is not known
from these views (estimate).

**Flops clocked while holding.** The 12,195 scan flops draw 14.0 mW, 12.9 mW
of it internal, against 1.1 mW of switching on their outputs. The 24 spare
flops, which never change, draw 1.21 uW each at 1 GHz, and the median scan
flop draws about 1.14 uW, so nearly all of the sequential power is clock pin.
The flops whose outputs draw no more than 1 nW of switching power hold their
value for nearly the whole workload::

    $ awk -F'\t' '$2 ~ /^(SDF|DFF)/ && $4 <= 1e-9 {n++; p += $6} END {printf "%d %.3f\n", n, p * 1e3}' power/instances.tsv
    4343 4.059

These 4,343 flops draw 4.06 mW. Most of them sit in ``u_sequencer`` (1,113
of its 1,191 flops, 1.33 mW), in the tone buffer outside the channels (718
flops, 0.83 mW), in ``u_report_if`` (583 of 589, 0.66 mW) and in
``u_l3_filter`` (652, 0.52 mW). Clock gates in front of these groups are the
largest saving that the sign-off figure can show outside the macros.

**Clock tree.** The tree takes 4.70 mW in 370 buffers, 3.58 mW of it
switching on the clock nets, and the SRAM clock leaves take 0.27 mW of that.
The three clock gates draw 4 uW between them. They sit at the root of the
transform, reference and filter clocks, so the flops that hold in the
free-running units keep their share of the tree as well as their own clock
pins.

**Hold buffers.** The 5,057 HB cells draw 0.34 mW (0.3%). Of these, 4,881 are
the hold repair's and 176 are port buffers. The 15 ps hold margin of
release 2.0 costs area, not power.

**Leakage.** Leakage is 2.02 mW (1.8%), and 1.93 mW of it is the 128.9 uW
that each macro view states (estimate). The 70,496 placed standard cells
leak 0.09 mW at the typical corner, so a change of threshold mix does
nothing measurable for the workload figure.

Of the 70.1 mW in the instance table, 61.9 mW is macro internal power, flops
and the clock tree, and nearly all of it is spent on clock edges, not on
data. Release 2.1 should therefore look first at stopping clocks, those of
idle macros and those of the holding register groups named above.

Checks of the script
====================

``make power-breakdown-bad`` runs the script on a copy of the run with a
power field changed to ``n/a``, on a copy without the first tone bank and on
a folder that does not exist. Each failed with its own status and reason::

    power_breakdown: build/checks/power_breakdown_bad/corrupt/power/instances.tsv:1000: a power is not a number: FILLER_0_3730      FILLER_ASAP7_75t_R      0.0     0.0     0.0     n/a
    power_breakdown: instances 67.324 mW + fixed macro power 38.000 mW = 105.324 mW, power_mw 111.145 mW (-5.24%), more than 0.5% apart
    power_breakdown: build/checks/power_breakdown_bad/absent/report.json is missing
    power_breakdown.py fails on a corrupt line, a missing line and a missing run as it should

Not checked
===========

- The breakdown was not repeated on r19's own power output. It rests on
  r16's, for the reasons given above.
- Only the workload test at the typical corner was broken down. The other
  tests of the bench and the slow and fast corners have no power figure.
- The SRAM figures rest on the abstract, typical-only views and on the fixed
  power of the limits, and glitch power is left out.
- The clock tree was matched against the power run's clock group by hand
  for this run only. A tree buffer that a later flow names otherwise would be
  counted among the other buffers.
