================================================================================
r23 to r25: release 2.1 from a clean checkout, its bars, and release 2.0 rebuilt
================================================================================

Release 2.1 is commit b5b4434. It carries the SRAM clock gates, the clock
gates that synthesis infers for the enable registers, the scan order along
the clock tree with the hold margins of run r22, the history write fix of
review finding R45, and the timing models built from its own final database.

r23: sign-off from a clean checkout
===================================

r23 ran ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a
fresh worktree of b5b4434 with an empty build folder and an empty home, in 27
minutes. It rebuilt synthesis, every layout stage, the GDS, the views and the
final equivalence check, ran the sign-off command and then the project's own
checks::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed, 224 s
    PASS  crossings    9 of 9 items passed, 374 s
    PASS  equiv        6 of 6 items passed, 475 s
    PASS  bench        16 of 16 items passed, 543 s
    PASS  clocks       16 of 16 items passed, 626 s
    PASS  rtl          7 of 7 items passed, 724 s
    PASS  drc          3 of 3 items passed, 793 s
    PASS  gatesim      24 of 24 items passed, 987 s
    PASS  mutants      2 of 2 items passed, 1069 s
    PASS  power        4 of 4 items passed, 1179 s
    PASS  ir           2 of 2 items passed, 1300 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wildebeest_meas: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's checks all passed::

    scan shift: all 16 chains shift 1029 cycles as reported
    vt mix     58466 cells: LVT 17.1%, RVT 72.0%, SLVT 10.9% (at most 25%)
    clk         12098     4-7           254.3      300       36.8       40
    layout figures: within limits
    latency check: both fixed latencies checked
    ok: 329 pins and the outline of 222.75 x 148.5 um match views/wildebeest_meas_1.0.lef pin for pin
    ok: 408 spare cells in the DEF as placed, and in 2 netlists
    ok wildebeest_meas.func.sdc: plain SDC, read without a warning, every endpoint constrained

The committed views equal the rebuilt ones (``rebuilt``, 3 of 3), and the
final DEF of the clean checkout equals, date lines aside, that of the layout
in the working tree from which the views were committed.

.. image:: r23_routed.png
   :width: 600
   :alt: routed layout of release 2.1, the tone row along the north edge and the working buffer in the middle

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (r19)
     - release 2.1 (r23)
   * - workload power (estimate)
     - 111.1 mW
     - 75.2 mW
   * - cell area
     - 10,551 um2
     - 9,435 um2
   * - synthesized cells
     - 61,058
     - 51,080
   * - placed cells (spares included)
     - 70,496
     - 58,466
   * - setup, func SS
     - +39.6 ps
     - +40.2 ps
   * - hold, func FF
     - +16.7 ps
     - +7.4 ps
   * - hold, SS
     - +41.6 ps
     - +22.4 ps
   * - clk insertion and skew, own check
     - 221.7 ps, 29.6 ps
     - 254.3 ps, 36.8 ps
   * - clk latency and skew, sign-off
     - 196.2 ps, 26.9 ps
     - 230.2 ps, 39.5 ps
   * - static IR drop (estimate)
     - 1.72% (12.1 mV)
     - 1.65% (11.5 mV)
   * - hold buffers
     - 5,057
     - 3,087
   * - mutants, all and control
     - 93.3%, 85.0%
     - 93.3%, 85.0%
   * - lines and branches covered
     - 99.2%, 98.5%
     - 99.2%, 98.5%

Hold at the fast corner is 9.3 ps lower than release 2.0's because the
routed repair now keeps 5 ps of margin instead of 15 ps (run record r22,
trial d3), which is where the 1,970 hold buffers fewer come from. Setup is
0.6 ps better.

Power
-----

``make power-breakdown`` on the run gives::

    instances 34.238 mW + fixed macro power 41.000 mW = 75.238 mW, power_mw 75.238 mW (+0.00%)

.. list-table:: Workload power by kind of cell (mW, estimates)
   :header-rows: 1

   * - kind
     - release 2.0 (r21)
     - release 2.1 (r23)
   * - tone banks and tap store, Liberty views
     - 25.39
     - 2.12
   * - working-buffer banks, Liberty views
     - 15.01
     - 14.01
   * - resource map and history, Liberty views
     - 4.78
     - 0.33
   * - fixed macro power
     - 41.00
     - 41.00
   * - scan flops
     - 14.03
     - 7.72
   * - clock tree buffers
     - 4.70
     - 3.63
   * - clock gates
     - 0.00
     - 0.86
   * - logic, buffers and inverters
     - 5.88
     - 5.28
   * - hold buffers
     - 0.34
     - 0.28
   * - total
     - 111.15
     - 75.24

The ten largest consumers of release 2.1 by unit and kind::

    u_fft_engine                SRAM fakeregfile_64x64      4      22.006  29.2%
    u_tone_buffer.g_channel[0]  SRAM fakeram_256x64         2       6.498   8.6%
    u_tone_buffer.g_channel[1]  SRAM fakeram_256x64         2       6.498   8.6%
    u_tone_buffer.g_channel[2]  SRAM fakeram_256x64         2       6.498   8.6%
    u_tone_buffer.g_channel[3]  SRAM fakeram_256x64         2       6.498   8.6%
    top                         clock tree buffers        825       3.625   4.8%
    u_fft_engine                scan flops              3,095       3.290   4.4%
    u_l3_filter                 SRAM fakeram7_128x64        1       3.169   4.2%
    u_sequencer                 SRAM fakeram7_128x64        1       3.165   4.2%
    u_canceller                 SRAM fakeram_256x64         1       3.131   4.2%

Of the 34.2 mW that the design can move, the working buffer's four banks
draw 14.0 mW, because the transform uses their ports in 62% of the cycles.
The fixed 41 mW of the specification is more than half of what is left.

Worst paths
-----------

``make worst-paths`` on the run, with the places of both ends, for each mode
at the slow, typical and fast corners::

    mode   corner  check  slack (ps)  start point                            start at (um)                                end point                                end at (um)
    func   FF      setup  +332.0      u_fft_engine.g_bank[1].u_bank.u_macro  107.22, 61.52 (main field, working buffer)   u_fft_engine.operand_a[98]$_DFFE_PP_     47.49, 31.19 (main field, under bank 4)
    func   FF      hold   +7.4        u_fft_engine.operand_a[100]$_DFFE_PP_  45.22, 34.97 (main field, under bank 4)      u_fft_engine.operand_a[101]$_DFFE_PP_    44.36, 35.23 (main field, under bank 4)
    func   SS      setup  +40.2       u_fft_engine.operand_b[100]$_DFFE_PP_  17.58, 27.95 (main field, under bank 0)      u_fft_engine.partial_low[171]$_DFFE_PP_  4.18, 13.37 (main field, under bank 0)
    func   SS      hold   +22.4       u_fft_engine.operand_a[100]$_DFFE_PP_  45.22, 34.97 (main field, under bank 4)      u_fft_engine.operand_a[101]$_DFFE_PP_    44.36, 35.23 (main field, under bank 4)
    func   TT      setup  +234.1      u_fft_engine.g_bank[1].u_bank.u_macro  107.22, 61.52 (main field, working buffer)   u_fft_engine.operand_a[97]$_DFFE_PP_     47.49, 33.08 (main field, under bank 4)
    func   TT      hold   +12.6       u_fft_engine.operand_a[100]$_DFFE_PP_  45.22, 34.97 (main field, under bank 4)      u_fft_engine.operand_a[101]$_DFFE_PP_    44.36, 35.23 (main field, under bank 4)
    shift  FF      setup  +848.3      rst_n                                  114.97, 0.04 (south edge pin)                u_rst_core.sync_stage[1]$_DFF_PN0_       123.01, 5.54 (main field, under bank 2)
    shift  FF      hold   +7.4        u_fft_engine.operand_a[100]$_DFFE_PP_  45.22, 34.97 (main field, under bank 4)      u_fft_engine.operand_a[101]$_DFFE_PP_    44.36, 35.23 (main field, under bank 4)
    shift  SS      setup  +684.4      u_reg_if.cfg_kcoef[0]$_DFFE_PP_        135.89, 10.12 (main field, under channel 2)  u_sequencer.filter_k[0]$_DFFE_PP_        156.84, 32.53 (main field, under bank 6)
    shift  SS      hold   +22.4       u_fft_engine.operand_a[100]$_DFFE_PP_  45.22, 34.97 (main field, under bank 4)      u_fft_engine.operand_a[101]$_DFFE_PP_    44.36, 35.23 (main field, under bank 4)
    shift  TT      setup  +793.0      u_reg_if.cfg_kcoef[0]$_DFFE_PP_        135.89, 10.12 (main field, under channel 2)  u_sequencer.filter_k[0]$_DFFE_PP_        156.84, 32.53 (main field, under bank 6)
    shift  TT      hold   +12.6       u_fft_engine.operand_a[100]$_DFFE_PP_  45.22, 34.97 (main field, under bank 4)      u_fft_engine.operand_a[101]$_DFFE_PP_    44.36, 35.23 (main field, under bank 4)

The worst hold is a scan link between two flops of the transform's
multiplier operands, 0.9 um apart. The clock gating checks, read from the
sign-off run's timing tables (``timing/MODE/CORNER/sta.tsv``, the endpoints
on an ``ENA`` pin):

.. list-table::
   :header-rows: 1

   * - check
     - slack (ps)
     - gate
     - from
   * - setup, func SS, any gate
     - +70.6
     - ``u_sequencer.clockgate$_76``
     - ``u_sequencer.find_pointer[0]``
   * - hold, func FF, any gate
     - +40.3
     - ``u_sequencer.clockgate$_43``
     - ``u_tone_ingress.accepted_half``
   * - setup, func SS, SRAM gates
     - +103.8
     - the history's
     - ``u_l3_filter.tag[12]``
   * - hold, func FF, SRAM gates
     - +93.5
     - working-buffer bank 2, read port
     - ``u_fft_engine.read_enable[2]``

Bus plan
--------

The bus plan of this run is kept in ``runs/r23_bus_plan.txt``. Its
summary::

    bus                   worst slack (ps)  longest run (um)  allowed (um)  on planned layers (%)
    tone input            191               108.3             121           68
    tone-buffer read      65                102.9             121           85
    canceller write-back  129               113.3             121           65
    reports               225               75.2              122           61
    working-buffer loop   50                97.5              121           -

Every stage met at the slow corner. The tone-buffer read lost 53 ps against
release 2.0 (118 ps), and its longest run fell from 118.7 to 102.9 um.

Bench and mutants
-----------------

Every run of the locked bench passed on the RTL and on both netlists,
``resource_cycles`` 576 and ``cancel_cycles`` 493 on the workload (496 in
``cancel_worst``). The survivors of the mutant check are release 2.0's, 13,
28, 91, 99 and 108, each with its proof in ``tests/formal``. Mutants 12 and
31 were set aside by the command's own rule (they change only a RAM's idle
pins, unused reads, the order of words or scan mode) and redrawn.

r24: the same release rebuilt, and its bars
===========================================

r24 ran the same command in a fresh worktree of 3cae385 on another machine,
with an empty build folder and an empty home, in 25 minutes. 3cae385 holds
the sources, constraints, scripts and views of b5b4434, and adds only the
run records, documents and the port-arc report. The run gave SIGNOFF PASS
with the same 29 groups passed, every project check passed, and
``runs/signoff.csv`` came out unchanged. Every figure of the run's
``report.json`` equals r23's to the last digit, among them::

    power_mw 75.23805634827272   cell_area_um2 9434.7909   wire_length_um 446015.173
    setup_slack_ns 0.040161      hold_slack_ns 0.007375    ir_drop_pct 1.6477142857142857
    clock_latency_ns 0.2302027   clock_skew_ns 0.039523    port_skew_ns 0.0146677

The release bars then ran on r24's build, ``signoff run
signoff/wildebeest_meas.toml --release -j 8``, in 32 minutes. They passed,
and the ``record`` group, which compares the run's figures with
``runs/signoff.csv``, passed with them::

    PASS  bench        16 of 16 items passed, 1267 s
    PASS  power        4 of 4 items passed, 1281 s
    PASS  gatesim      24 of 24 items passed, 1745 s
    PASS  mutants      2 of 2 items passed, 1946 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wildebeest_meas: 30 passed; not applicable: frozen, antenna, levels, faults

The survivors of the mutant check were again 13, 28, 91, 99 and 108, each
with its proof in ``tests/formal``.

``make cancel-worst-all THREADS=4`` ran every ingress probe of the bench on
release 2.1's RTL in 3 minutes 16 seconds::

    FIGURE resource_cycles 576
    FIGURE cancel_cycles 499

the same as release 2.0's. ``tests/formal/run.sh`` ran
every proof and cover on the same RTL in 5 minutes 42 seconds, and all 22
tasks ended in PASS.

``make lib-arcs-bad`` showed the port-arc report failing on a copy of the
slow model with an attribute that lost its semicolon, on one with a value
missing from its first table and on a missing file, each with its own
status and reason.

r25: release 2.0 from its commit
================================

On the same machine, r25 ran release 2.0's own command, ``make signoff
THREADS=8`` (with ``SIGNOFF_JOBS=6``), in a fresh worktree of eea6eae with an
empty build folder and home, in 28 minutes. It gave SIGNOFF PASS with 30
groups passed, ``record`` among them, so every recorded figure equals r19's,
and every project check of that release passed::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wildebeest_meas: 30 passed; not applicable: frozen, antenna, levels, faults

Its power figure is 111.145 mW and its cell area 10,551.2 um2. Its timing
tables give release 2.0's clock gating checks, which no earlier record
gave: setup +230.8 ps at SS (``u_gate_transform``) and hold +160.5 ps at FF
(``u_gate_filter``), over the three unit gates.

Not checked in r23 to r25
=========================

- The DRC deck ran on 69 of the die's 345 windows, as the command draws
  them.
- The power, IR and SRAM timing figures rest on the abstract, typical-only
  SRAM views and are estimates.
- The sign-off command's comparison of the RTL with the final netlist
  (``rtl``) passed, but 579 of its 38,070 compare points, the transform's
  multiplier operand registers among them, rest on 20,000 random cycles and
  not on a proof::

      note: not a full proof: 579 of 38070 compare points rest on 20000 random cycles (u_fft_engine.operand_a[10], ...)

  The comparison runs with ``scan_en`` at 0 and leaves the 16 ``scan_out``
  ports out. The scan-shift check covers the chains.
