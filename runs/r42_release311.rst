=====================================================
r42 to r45: release 3.1.1 and derivative L1, mended
=====================================================

Release 3.1 and derivative L1 returned the wrong history entry after a
register reset that fell during a ``HISTORY_RSRP`` read with the engine
idle. The mend (commit cccaadb) keeps ``u_gate_filter`` open while the read
is still in ``l3_filter``'s two read flops (``hist_busy``). It changes the
RTL of both parts, so both were laid out again from synthesis on and signed
off at their own outlines. The two-lane result is release 3.1.1.

The testbench run
=================

``ctrl_reset_history`` (commit 61cf939) runs the basic case, then raises a
read of ``HISTORY_RSRP[0]`` 96 times, drops ``ctrl_rst_n`` 0.25 ns later on
each try for 3 ns, and reads entry 1's pair after the reset. On the RTL
before the mend it failed on both parts::

    832 ps  BENCH FAIL: 6 errors in test ctrl_reset_history   (falls 9.25 to 10.50 ns into the read)
    1.0 ns  BENCH FAIL: 8 errors in test ctrl_reset_history   (falls 9.25 to 11.00 ns)
    ERROR 13739.4 ns (edge 16514): register reset 9.25 ns into a read of history entry 0: entry 1
          then reads 0x00571080 and 0x80129380, expected 0x004bf200 and 0x80097280

With the mend it passes, and so do the other eleven groups on both parts.
None of the 96 reads was acknowledged before its reset fell, so the check of
an acknowledged read's data was seen to work only in a longer sweep outside
the repository. The three entries of the basic case are all valid, so a
wrong valid bit in the pair is caught by the data fields alone.

r42: first layouts of the mended RTL
====================================

Both parts ran ``make layout`` on the RTL of cccaadb (release 3.1.1 at 8
threads, the derivative at 4). Synthesis gave 54,059 cells at two lanes,
823 more than release 3.1's 53,236 for a change of one gate input, and
45,456 at one lane. The derivative's layout met every project figure
(``clk`` 247.5 ps insertion and 36.6 ps skew). Release 3.1.1 missed one::

    MISS: clk insertion 305.9 ps is over 300 ps
    clk         12106    6-10           305.9      300       27.6       40

The skew was small, so the whole tree was late, not a branch of it. The
latest sink's clock path read::

    u_tone_buffer.pair_queue[28]/CLK     SDFHx1          305.9
    clkbuf_leaf_0_u_tone_buffer__01782_  BUFx4   272.7  (below the gate)
    clkbuf_0_u_tone_buffer__01782_       BUFx12f 245.6
    u_tone_buffer.clockgate$_36          ICGx4   226.9
    ...                                          (four levels at 123 to 201 ps)
    clkbuf_leaf_0_clk                    BUFx12f  95.2  (70.5, 81.7)
    clkbuf_1_0__f_clk                    BUFx4    43.7  (122.9, 85.7)
    clkbuf_0_clk                         BUFx12f  13.6  (94.0, 2.3)

``clkbuf_0_clk`` drives only ``clkbuf_1_0__f_clk``, which drives the two
halves of the tree, so every ``clk`` sink lies behind it. The builder had
made it a ``BUFx4``, and its stage to two ``BUFx12f`` 56 and 64 um away took
51.5 ps. Delay that every sink shares raises the insertion and serves no
skew, so the clock tree stage now sizes every buffer from a clock pin to its
first branch to ``BUFx12f`` (commit 2076621). On the same placement this
gave 282.7 ps and 28.6 ps. The derivative's trunk was already ``BUFx12f``,
so its layout did not change.

A trial with leaf clusters of at most 20 sinks, the size that gave release
3.0 its shallower tree, built 8 levels and 293.0 ps, but routing took the
skew to 47.2 ps, so it was not kept.

r43: release 3.1.1, first sign-off
==================================

``make signoff THREADS=8`` from a clean checkout of e820c36 (the trunk
sizing and release 3.1.1's views)::

    SIGNOFF PASS wildebeest_meas_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    MISS tone input: station A to channel station has a run of 121.9 um on net net5946
    (the same run in seven more stages of the tone input, tone-buffer read and canceller write-back)

``net5946`` is the enable of five tone-buffer clock gates, driven by
``rebuffer7400``, a buffer that the routed repair added for timing, and one
gate sat 121.9 um away. The placement and tree stages repair every net to
121 um, but the routed repair places for timing alone. The routed repair
stage now gives each load past 121 um a ``BUFx6f`` half way and routes that
edit on its own (commit 7e9ea80). On this database it buffered that one pin,
with the routing clean and setup +26.6 ps and hold +12.2 ps by the flow's
timer. On the derivative no load is past 121 um (113.9 um at most), and its
final DEF and netlist came out byte for byte the same.

r44: derivative L1, sign-off
============================

``make PART=l1 signoff THREADS=4`` from a clean checkout of e820c36::

    SIGNOFF PASS wildebeest_meas_l1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clk         11511     3-7           247.5      300       36.6       40
    layout figures: within limits

Every project check passed, so the ``l1-clk-skew`` row left
``signoff/pending``. The skew of r40 (46.1 ps) came from that layout's tree,
and this layout's tree, from the mended netlist, stays within the target.

.. list-table:: Figures of r44 (derivative L1) against r40
   :header-rows: 1

   * - figure
     - r40 (aa29050)
     - r44 (e820c36)
   * - cells synthesized
     - 45,358
     - 45,456
   * - setup func SS, hold func FF
     - +43.8 ps, +11.9 ps
     - +44.3 ps, +12.2 ps
   * - ``clk`` insertion and skew (project check)
     - 246.3 ps, 46.1 ps
     - 247.5 ps, 36.6 ps
   * - workload power, cell area
     - 68.25 mW, 8,576.9 um2
     - 68.61 mW, 8,649.6 um2
   * - IR drop ``VDD`` / ``VSS``
     - 1.15% / 0.84%
     - 1.15% / 0.84%
   * - bus plan, worst stage and longest run
     - +44 ps, 111.9 um
     - +52 ps, 113.9 um
   * - gating setup SS, hold FF
     - not measured
     - +123.1 ps, +41.4 ps
   * - coverage, mutants (all and control)
     - 99.23% / 96.76%, 90% / 80%
     - 99.23% / 96.76%, 90% / 80%

The mutant survivors are the same seven as in r40 (3, 15, 25, 90, 91, 95 and
108), and none has a proof or a better test yet.

.. image:: r44_l1_routed.png
   :width: 600

r45: release 3.1.1, signed off
==============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of
5000eed, with the repeater step and the Liberty models rebuilt from it::

    SIGNOFF PASS wildebeest_meas_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    eco: net5946 drives 1 pin(s) past 121 um, repeater buf8968 at (72.9, 100.0)
    clk         12106    6-10           282.7      300       28.6       40
    scan shift: all 16 chains shift 1030 cycles as reported
    latency check: both fixed latencies checked
    bus                   worst slack (ps)  longest run (um)  allowed (um)
    tone input            98                110.0             121
    working-buffer loop   31                114.4             121

Every project check passed (``make`` exit 0), and ``signoff/pending`` is
empty. The whole bus plan record is ``r45_bus_plan.txt``.

.. image:: r45_routed.png
   :width: 600

.. list-table:: Release 3.1.1 (r45) against release 3.1 (r37)
   :header-rows: 1

   * - figure
     - release 3.1
     - release 3.1.1
   * - cells synthesized / placed
     - 53,236 / 60,696
     - 54,059 / 61,158
   * - setup func SS, shift SS
     - +29.6 ps, +501.8 ps
     - +30.6 ps, +536.0 ps
   * - hold func FF, SS
     - +12.0 ps, +31.6 ps
     - +11.9 ps, +31.3 ps
   * - gating setup SS, hold FF (``make gating-slack``)
     - +91.6 ps, +26.8 ps
     - +104.8 ps, +27.1 ps
   * - ``clk`` insertion and skew, project check
     - 263.4 ps, 27.4 ps
     - 282.7 ps, 28.6 ps
   * - ``clk`` insertion and skew, sign-off figure
     - 246.6 ps, 29.0 ps
     - 261.4 ps, 31.2 ps
   * - workload power, of which the clock tree
     - 81.24 mW, 4.05 mW
     - 81.42 mW, 5.43 mW
   * - cell area, SLVT share
     - 9,693.5 um2, 18.5%
     - 9,729.2 um2, 18.8%
   * - IR drop ``VSS`` / ``VDD``
     - 1.79% / 1.58%
     - 1.80% / 1.58%
   * - bus plan, worst stage and longest run
     - +30 ps, 108.9 um
     - +31 ps, 114.4 um
   * - coverage lines / branches
     - 99.2% / 98.5%
     - 99.2% / 98.5%
   * - mutants all / control
     - 93.3% / 85.0%
     - 90.0% / 85.0%

The tree costs 1.4 mW more than release 3.1's, from its tenth level and the
larger trunk. The mutant check drew one new fault, survivor 32
(``u_l3_filter.hist_busy stuck at 1``), which holds the filter gate open.
``filter_hold`` and ``filter_gate`` in ``tests/formal`` prove that it
changes no output, under one rule of the transform that is read from the RTL
and not proved. The other survivors (13, 28, 91, 99 and 108) are release
3.1's, and their proofs pass on the mended RTL (``tests/formal/run.sh``, all
14 proofs). ``run.sh`` had stopped on ``fft_engine``'s two-line assertions
since the one-lane RTL, and now cuts each whole (commit d0a3893).

``make release-equal`` gives the two-lane netlist equal byte for byte to the
netlist of cccaadb's RTL, and ``make release-equal-bad`` fails a copy with
another ``REVISION`` at ``reg_rdata[0]``.

Not run or open
===============

- ``make cancel-worst-all`` was not run on release 3.1.1. The bench's
  figures are 493 and 496 extra cycles.
- The derivative's hand-off views and Liberty models were not built.
- The derivative's seven mutant survivors have no answer yet.
- The proof of survivor 32 rests on the transform's result rule, which is
  not proved, and its joining of the two proofs is a written argument.
- Only two runs of the clock tree were compared (the trunk sizing and the
  20-sink clusters), each on one placement.
