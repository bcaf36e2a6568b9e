=================================================================
r19 and r20: release 2.0 with the take-rule check, and its bars
=================================================================

Release 2.0 is now commit eea6eae. Its RTL, constraints, floorplan and layout
scripts are those of 8994c64, which r17 and r18 signed off. The commits in
between add two answers to the survivors of the mutant check:

- the testbench rebuilds each tone bank's access, in-flight and read
  registers from the tone-bank pins during every write-back and checks the
  take of each half to the cycle (*Wildebeest-MEAS specification*, section
  "Write-back acceptance"). Mutant 97, a half that also waits for the bank
  that it does not need, fails it;
- the proof ``guard_timing`` in ``tests/formal`` shows on the transform
  alone that mutant 108 changes no output, so that answer no longer rests
  on the tone buffer's unproved rule ``load_drain``.

r19: sign-off from a clean checkout
===================================

r19 ran ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a
fresh worktree of eea6eae with an empty build folder and an empty home, in 25
minutes. It rebuilt synthesis, every layout stage, the GDS, the views and the
final equivalence check, ran the sign-off command and then the project's own
checks::

    PASS  slack        42 of 42 items passed, 249 s
    PASS  lvs          7 of 7 items passed, 274 s
    PASS  coverage     3 of 3 items passed, 653 s
    PASS  bench        16 of 16 items passed, 659 s
    PASS  drc          3 of 3 items passed, 803 s
    PASS  gatesim      24 of 24 items passed, 1052 s
    PASS  mutants      2 of 2 items passed, 1062 s
    PASS  ir           2 of 2 items passed, 1116 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wildebeest_meas: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

    scan shift: all 16 chains shift 1029 cycles as reported
    latency check: both fixed latencies checked
    ok: 329 pins and the outline of 222.75 x 148.5 um match views/wildebeest_meas_1.0.lef pin for pin
    ok: 408 spare cells in the DEF as placed, and in 2 netlists
    ok wildebeest_meas.func.sdc: plain SDC, read without a warning, every endpoint constrained
    ok wildebeest_meas.shift.sdc: plain SDC, read without a warning, every endpoint constrained

The worktree of r19 had no copy of the locked limits beside it, so the lock
check had nothing to compare there. r20 ran in a worktree beside them, and
its lock check compared them and passed (below).

Every layout, timing, power and IR figure equals r17's to the last digit
(setup +39.6 ps func SS, +654.4 ps shift SS, hold +16.7 ps func FF, IR drop
1.72%, power 111.1 mW, 70,496 placed cells, 61,058 synthesized), and the
final DEF equals, date lines aside, that of the earlier layout of the same
sources. The layout picture is therefore still ``r16_routed.png``, and the
worst paths of each mode and corner are those named in
``r16_release20_signoff.rst``.

The bus plan report of r19, measured on its routed DEF with its slow-corner
SPEF, equals ``runs/r17_bus_plan.txt`` line for line (120 lines), so that file
stands as the bus plan record of r19 as well. Its summary::

    bus                   worst slack (ps)  longest run (um)  allowed (um)  on planned layers (%)
    tone input            230               118.7             121           68
    tone-buffer read      118               118.7             121           86
    canceller write-back  124               118.7             121           63
    reports               197               100.4             122           65
    working-buffer loop   49                107.8             121           -

Bench and mutants
-----------------

Every run of the bench passed with the take-rule check. Its notes::

    NOTE 40827.4 ns: write-back take rule: 6 write-backs rebuilt from the tone-bank pins, 768 halves taken, 71 cycles with a half on offer judged
    NOTE 389447.4 ns: write-back take rule: 92 write-backs rebuilt from the tone-bank pins, 11608 halves taken, 3454 cycles with a half on offer judged
    NOTE 61011.4 ns: write-back take rule: 9 write-backs rebuilt from the tone-bank pins, 1152 halves taken, 0 cycles with a half on offer judged
    NOTE 98059.4 ns: write-back take rule: 32 write-backs rebuilt from the tone-bank pins, 3788 halves taken, 1239 cycles with a half on offer judged
    NOTE 86783.4 ns: write-back take rule: 31 write-backs rebuilt from the tone-bank pins, 3968 halves taken, 1085 cycles with a half on offer judged

The runs are, in that order, ``workload``, ``cancel,saturate,cancel_worst``,
``overrun,occasion_half,abandon_enable``, ``backpressure,stall_count`` and
``back_to_back,lone_leader,wb_offset,wb_tail``. The others have no
cancelled write-back. The throughput figures are those of r17:
``resource_cycles`` 576 and ``cancel_cycles`` 496.

The mutant check caught 93.3% of all mutants and 85.0% of control mutants
(r17: 93.3% and 80.0%)::

    97,control,caught,"test=backpressure,stall_count","rtl/tone_channel.sv:153: '~wb_mask[0]' stuck at 0 in '~wb_mask[0] | rmw_free[0]', in the logic of u_tone_buffer.g_channel[1].u_channel.wb_take"

The survivors are 13, 28, 91, 99 and 108, and each has a proof that it
changes no output port (``tests/formal/README.rst``):

.. list-table:: Survivors of r19
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 13
     - bit 49 of ``rsrp_sum``'s next value inverted
     - proofs ``rsrp_sum`` and ``rsrp_timing``
   * - 28
     - ``threshold_slot`` with ``valid[1]`` stuck at 1
     - proof ``threshold_slot``
   * - 91
     - ``mul_operand`` loaded in every state
     - proof ``filter_operand``
   * - 99
     - ``load_valid`` of the descrambler without its reset
     - proofs ``load_in_reset`` and ``hold_registers``
   * - 108
     - ``next_guard`` loaded without ``res_start``
     - proofs ``guard_timing`` and ``start_rules``

r20: release bars
=================

r20 ran ``signoff run signoff/wildebeest_meas.toml --release -j 8`` on r19's
build, with its own output folder and with ``runs/signoff.csv`` as r19 wrote
it, in a worktree beside the locked limits. Every release bar passed, the
lock check compared the locked limits and passed, and the recorded figures
agreed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 1618 s
    PASS  drc          3 of 3 items passed, 1677 s
    PASS  mutants      2 of 2 items passed, 1891 s
    PASS  ir           2 of 2 items passed, 1931 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wildebeest_meas: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff/pending`` was empty for both runs.

Other checks of eea6eae
-----------------------

- ``make cancel-worst-all`` passed all 2,370 write-back and 2,211 load
  probes with the take-rule check on: 2,630 write-backs rebuilt, 327,640
  halves taken and 109,913 cycles with a half on offer judged, with
  ``cancel_worst_cycles`` 499 and every load at 576, as in r17.
- ``make take-rule-bad`` planted mutant 97 in every channel of a copy of the
  RTL, and the bench failed its ``stall_count`` run on the take rule::

      ERROR 55261.0 ns (edge 55261): write-back of resource 2: pair 0 took its half with beat 60 in cycle 55259, though the half was on offer from cycle 55256 and every bank it needs was free in cycle 55256
      take-rule-bad: the take-rule check fails the faulty copy as it should

  The same fault in channel 1 alone, as the mutant check plants it, failed
  the ``cancel_worst`` and ``stall_count`` runs in a separate simulator
  build.
- ``tests/formal/run.sh`` passed every proof, ``guard_timing`` among them
  (its prove task in under three minutes beside the others).
- The bench passed all twelve runs in the four-state simulator
  (``make sim-four-state``).
- CI (``.ci/run`` in a fresh worktree with an empty home) passed on eea6eae
  in about 17 minutes, beside r20.

Not checked: the DRC deck's other windows, since it ran on its usual 69 of
345.
