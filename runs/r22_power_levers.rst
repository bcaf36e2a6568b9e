==========================================================
r22: the power levers of release 2.1, judged on the layout
==========================================================

r22 is the series of layouts that decided release 2.1's power and area
levers (specification, section "Power"). Each was taken to the routed
database with the flow and judged with the sign-off command's power,
slack, electrical and clocks checks (``signoff run ... --only``), and with
the project's layout figures. The power figures rest on the abstract,
typical-only SRAM views and are estimates.

The flow reaches the routed database in about two minutes, so the levers
were judged there and not at placement. An estimate at placement with
OpenROAD's report_power, on the activity that the sign-off command's
workload run gave for the placed netlist, did not agree with the sign-off
figure. With the clocks defined, the timer priced every clock pin behind a
gate by its clock (0.6 mW for a working-buffer bank against 3.75 mW), and
without them it dropped the macros' clock-pin energy, so that estimate was
not used.

Trials
======

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - power (mW)
     - cells (um2)
     - setup, func SS (ps)
     - hold, FF (ps)
     - hold buffers
   * - r19
     - release 2.0
     - 111.1
     - 10,551
     - +39.6
     - +16.7
     - 5,057
   * - a
     - SRAM clock gates (``ICGx2`` one buffer above the leaf), at 4 threads
     - 82.2
     - 10,561
     - +39.2
     - +17.7
     - 4,981
   * - b
     - enable registers gated in synthesis, on release 2.0's RTL, at 4
       threads
     - 104.0
     - not recorded
     - +38.9
     - +15.5
     - 8,388
   * - c
     - a and b together, SRAM gates ``ICGx4`` at the leaf input
     - 75.2
     - 9,770
     - +42.1
     - +16.7
     - 8,719
   * - d
     - scan chains along the tree, hold margins 0, 0 and 5 ps, SRAM hold
       with its derate, on release 2.0's RTL, at 4 threads
     - not run
     - not recorded
     - +46.0
     - +7.1
     - 1,606

Trial a alone took the power to 82.2 mW, below the 94.4 mW goal, but left
the cells 10 um2 over release 2.0's 10,551 um2 (the goals check:
``fail cell_area_um2: 10561 (at most 10551)``). The tone banks fell from
2.82 to 0.25 mW each and the tap store from 2.82 to 0.13 mW::

    SRAM fakeram_256x64       9   0.958  0.005  1.160  27.000  29.124  35.4%
    SRAM fakeregfile_64x64    4  13.375  0.115  0.516   8.000  22.006  26.8%
    scan flops           12,195  12.915  1.103  0.015   0.000  14.033  17.1%

Trial b put 630 gates in front of 9,186 of the 12,177 register bits and
took the flops from 14.0 to 7.7 mW. Gated flops draw 0.32 uW each against
1.15 uW, and the gates themselves 0.83 mW. Synthesis ties the test enable
of every gate that it infers low, and ``make scan-shift`` then lost all 16
chains (224 unknown bits in each ``clk`` chain), so the scan swap stage now
puts every gate's test enable on ``scan_en``. The equivalence check proved
the stitched and the final netlists with the gates.

Trial c combined a and b: 75.2 mW and 9,770 um2 of cells. Trial d, made
apart on release 2.0's RTL, cut the hold buffers by 68% for 2.5 ps of hold
slack less than the margin it gave up.

.. list-table:: Trial d, hold margins and the SRAM check derate, on release 2.0's RTL
   :header-rows: 1

   * - run
     - change
     - hold buffers
     - hold FF (ps)
     - hold SS (ps)
     - setup SS, func / shift (ps)
   * - d0
     - release 2.0
     - 5,057
     - +16.7
     - +41.6
     - +39.6 / +654.4
   * - d1
     - chain order along the tree, margins 15, 10, 15 ps
     - 2,659
     - +17.0
     - +39.3
     - +40.4 / +653.0
   * - d2
     - order, derate, margins 5, 5, 5 ps
     - 1,773
     - +7.0
     - +21.7
     - +49.9 / +631.8
   * - d3
     - order, derate, margins 0, 0, 5 ps
     - 1,606
     - +7.1
     - +21.2
     - +46.0 / +633.6
   * - d4
     - order, derate, margins 0, 0, 2 ps
     - 1,534
     - +4.8
     - +16.5
     - +46.0 / +633.6
   * - d5
     - order without the derate, margins 0, 0, 5 ps
     - 1,571
     - +7.4
     - +19.1
     - +39.7 / +652.3

d3 was taken. On every end with less than 20 ps of hold, the sign-off
extraction read the fast corner at most 2.4 ps below the flow's own, so the
5 ps of the routed repair cover that twice, and d4's 2 ps saved only 72
buffers. The order along the tree cut the links between two leaf buffers
from 4,061 to 526. The routed clock repair moves registers between leaves,
and in d2, where it kept its first round, the links between leaves rose
again to 1,078.

Clock skew
==========

With all three levers the project's clock check failed on skew::

    clk         12098     3-6           251.0      300       61.0       40
    MISS: clk skew 61.0 ps is over 40 ps

The earliest pin was the history's SRAM clock (190.0 ps) and the latest the
working-buffer banks 1 and 3 (249 to 251 ps), around flops that spread from
195.7 to 238.5 ps. The ``ICGx4`` gate took 47 to 50 ps at the slow corner
against about 39 ps for the leaf buffer that it stood in for, and the tree
builder had reached 29.6 ps against its aim of 30 ps, to which routing added
up to 25 ps. Three changes followed, each judged on its own layout:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clk insertion (ps)
     - clk skew (ps)
     - hold buffers
   * - e0
     - trial c with trial d
     - 251.0
     - 61.0
     - 2,666
   * - e1
     - SRAM gates ``ICGx8DC_ASAP7_75t_SL`` (26 ps at 23 fF, slow corner),
       tree aim 20 ps
     - 252.8
     - 49.1
     - 2,657
   * - e2
     - routed clock repair judged by skew, aim 30 ps
     - 252.1
     - 39.9
     - 3,120
   * - e3
     - SRAM gate moved below its leaf buffer where its pin is early
     - 254.3
     - 36.8
     - 3,087

In e1 the earliest pin was still the history (203.8 ps, flops from 212.0
ps), because most flops now sit behind a gate that synthesis inferred, one
gate delay below their leaf buffer. e3 moves an SRAM gate to its leaf
buffer's output when its pin comes before the flops within 15 um by more
than half the leaf's delay. It moved the history's gate (27.9 ps early
against 216 flops) and no other. Four rounds of the routed clock repair
instead of two changed nothing (round 4 undone, skew 52.1 ps by the timer
in both).

Not checked in r22
==================

The trials ran the sign-off command's power, slack, electrical, clocks and
placement groups only. The bench, mutants, coverage, equivalence, crossings,
DRC, LVS and IR ran on the release layout (run r23).
