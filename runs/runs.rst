====
Runs
====

One row per run that decided something. Timing is at SS with 5% OCV and the
SDC's uncertainty. Each run has a record of its own in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - a8e4a53
     - placement, ideal clocks
     - +19.5
     - 0
     - not timed
     - not routed
     - not routed
     - 18,140
     - ``r01_placement.rst``
   * - r02
     - 1477005
     - sign-off mutants on the RTL
     -
     -
     -
     -
     -
     -
     - ``r02_mutants.rst``
   * - r03
     - 3c358ca
     - sign-off mutants and coverage on the RTL
     -
     -
     -
     -
     -
     -
     - ``r03_mutants_coverage.rst``
   * - r04a-d
     - ea89722
     - global route at the 52% outline
     -
     -
     -
     - 110,889 to 48,741
     -
     - 17,881
     - ``r04_outline_52.rst``
   * - r05
     - 9b340d6
     - GDS, sign-off run
     - +15.4
     - 0
     - +4.1
     - 0
     - 0
     - 10,765
     - ``r05_routed_signoff.rst``
   * - r06
     - d8cfb9f
     - GDS, sign-off run
     - -160.9
     - -160.9
     - +5.9
     - 0
     - 0
     - 10,802
     - ``r06_signoff.rst``
   * - r06b
     - 3f7ca85
     - sign-off slack and rtl on the r06 database
     - +9.6
     - 0
     - +5.9
     - 0
     - 0
     - 10,802
     - ``r06_signoff.rst``
   * - r07
     - 83c3dde
     - detailed route of the north row on the r06 netlist, 52%
     - +32.5
     - 0
     - +10.9
     - 0
     - 0
     - not measured
     - ``r07_tone_row.rst``
   * - r08
     - 220960d
     - GDS, sign-off run at the fixed 52% outline
     - +35.7
     - 0
     - +12.2
     - 0
     - 0
     - 9,729
     - ``r08_signoff.rst``
   * - r09
     - 0d0dd4b
     - clean checkout, GDS and views, SIGNOFF PASS
     - +35.7
     - 0
     - +12.2
     - 0
     - 0
     - 9,729
     - ``r09_signoff.rst``
   * - r10
     - d1b39fc (release 1.0)
     - clean checkout, GDS and views, SIGNOFF PASS
     - +35.7
     - 0
     - +12.2
     - 0
     - 0
     - 9,729
     - ``r10_release.rst``
   * - r11
     - d1b39fc (release 1.0)
     - release bars on r10's build, SIGNOFF PASS
     - +35.7
     - 0
     - +12.2
     - 0
     - 0
     - 9,729
     - ``r10_release.rst``
   * - ci
     - 27c331b
     - placement at 36%, ideal clocks (clean CI run, 9 minutes)
     - +3.6
     - 0
     - not timed
     - not routed
     - not routed
     - 18,221
     - this table
   * - r12
     - 45c689d
     - ECO of release 1.1 on release 1.0's database, sign-off, gate
       simulation failed
     - +35.7
     - 0
     - +12.2
     - 0
     - 0
     - 9,730
     - ``r12_eco1.rst``
   * - r13a
     - 94fe176
     - clean checkout, release 1.0 SIGNOFF PASS, ECO views stopped at the
       SDC comparison
     - +35.7
     - 0
     - +12.2
     - 0
     - 0
     - 9,729
     - ``r13_eco1_signoff.rst``
   * - r13b
     - fca8803
     - clean checkout, release 1.0 SIGNOFF PASS, ECO failed ``rebuilt``
       only
     - +35.7
     - 0
     - +12.2
     - 0
     - 0
     - 9,730
     - ``r13_eco1_signoff.rst``
   * - r13c
     - 3277f7a (release 1.1)
     - clean checkout, release 1.0 layout and the ECO, SIGNOFF PASS
     - +35.7
     - 0
     - +12.2
     - 0
     - 0
     - 9,730
     - ``r13_eco1_signoff.rst``
   * - r14
     - 3277f7a (release 1.1)
     - release bars on r13c's build, SIGNOFF PASS
     - +35.7
     - 0
     - +12.2
     - 0
     - 0
     - 9,730
     - ``r13_eco1_signoff.rst``
   * - r15
     - 3fd3030
     - release 2.0's bench on release 1.1's RTL, failing as intended
     -
     -
     -
     -
     -
     -
     - ``r15_bench_on_1.1.rst``
   * - r16
     - 0224cc4
     - release 2.0, GDS and sign-off in the working tree, all passed but
       ``record``
     - +39.6
     - 0
     - +16.7
     - 0
     - 0
     - 10,551
     - ``r16_release20_signoff.rst``
   * - r17
     - 8994c64 (release 2.0)
     - clean checkout, GDS, SIGNOFF PASS and every project check
     - +39.6
     - 0
     - +16.7
     - 0
     - 0
     - 10,551
     - ``r17_release20.rst``
   * - r18
     - 8994c64 (release 2.0)
     - release bars on r17's build
     - +39.6
     - 0
     - +16.7
     - 0
     - 0
     - 10,551
     - ``r17_release20.rst``
   * - r19
     - eea6eae (release 2.0)
     - clean checkout with the take-rule check, GDS, SIGNOFF PASS and every
       project check
     - +39.6
     - 0
     - +16.7
     - 0
     - 0
     - 10,551
     - ``r19_release20_take_rule.rst``
   * - r20
     - eea6eae (release 2.0)
     - release bars on r19's build
     - +39.6
     - 0
     - +16.7
     - 0
     - 0
     - 10,551
     - ``r19_release20_take_rule.rst``
   * - r21
     - eea6eae (release 2.0)
     - power breakdown of r19's sign-off power run
     -
     -
     -
     -
     -
     - 10,551
     - ``r21_power_breakdown_20.rst``
   * - r22
     - e760219 to 70b9428
     - routed layouts of the power levers, sign-off timing and power groups
     - +40.4 to +46.0
     - 0
     - +7.1 to +17.7
     - 0
     - not run
     - 9,770 to 10,561
     - ``r22_power_levers.rst``
   * - r23
     - b5b4434 (release 2.1)
     - clean checkout, GDS, SIGNOFF PASS and every project check
     - +40.2
     - 0
     - +7.4
     - 0
     - 0
     - 9,435
     - ``r23_release21.rst``
   * - r24
     - 3cae385 (release 2.1 sources)
     - clean checkout on another machine, SIGNOFF PASS, release bars
     - +40.2
     - 0
     - +7.4
     - 0
     - 0
     - 9,435
     - ``r23_release21.rst``
   * - r25
     - eea6eae (release 2.0)
     - clean checkout, release 2.0 rebuilt, SIGNOFF PASS
     - +39.6
     - 0
     - +16.7
     - 0
     - 0
     - 10,551
     - ``r23_release21.rst``
   * - r26
     - e3d4d77 sources (release 2.2)
     - metal ECO in the working tree, SIGNOFF PASS with ``frozen``
     - +40.2
     - 0
     - +7.4
     - 0
     - 0
     - 9,435
     - ``r26_release22.rst``
   * - r27a
     - e3d4d77
     - clean checkout, SIGNOFF FAIL on ``rebuilt`` (mask list made after the run)
     - +40.2
     - 0
     - +7.4
     - 0
     - 0
     - 9,435
     - ``r26_release22.rst``
   * - r27
     - 2017388 (release 2.2)
     - clean checkout, GDS, SIGNOFF PASS with ``frozen`` and every project check
     - +40.2
     - 0
     - +7.4
     - 0
     - 0
     - 9,435
     - ``r26_release22.rst``
   * - r28
     - 2017388 (release 2.2)
     - release bars on r27's build, SIGNOFF PASS, record 19 of 19
     - +40.2
     - 0
     - +7.4
     - 0
     - 0
     - 9,435
     - ``r26_release22.rst``
   * - r29a
     - 2017388 (release 2.2)
     - release 2.2's routed database timed at 832 ps, path classes and bus plan
     - -136.8
     - -102,787
     - not timed
     - 0
     - 0
     - 9,435
     - ``r29_speed_grade.rst``
   * - r29b
     - 480c516
     - release 2.2's RTL laid out at 832 ps, sign-off timing, power and IR; skew 48.0 ps over the target
     - +30.7
     - 0
     - +5.2
     - 0
     - not run
     - 9,811
     - ``r29_speed_grade.rst``
   * - r30
     - 3221d16 (release 3.0)
     - clean checkout, make signoff, SIGNOFF OPEN (the testbench's capture run), project checks pass
     - +34.4
     - 0
     - +11.5
     - 0
     - 0
     - 9,812
     - ``r30_release30.rst``
   * - r31
     - 3221d16 (release 3.0)
     - release bars on r30's layout, SIGNOFF FAIL for the capture run alone, record 19 of 19
     - +34.4
     - 0
     - +11.5
     - 0
     - 0
     - 9,812
     - ``r30_release30.rst``
   * - r32
     - 1539cd1
     - testbench with the clock-phase plan, every run at 1.0 ns (logs unchanged) and at 832 ps on the RTL
     -
     -
     -
     -
     -
     -
     - ``r32_bench_phase.rst``
   * - r33
     - ec0a1a2 (release 3.0)
     - clean checkout, make signoff, SIGNOFF PASS with pending empty, project checks pass, layout equal to r30's
     - +34.4
     - 0
     - +11.5
     - 0
     - 0
     - 9,812
     - ``r33_release30_signoff.rst``
   * - r34
     - ec0a1a2 (release 3.0)
     - release bars on r33's layout, SIGNOFF PASS, record 19 of 19
     - +34.4
     - 0
     - +11.5
     - 0
     - 0
     - 9,812
     - ``r33_release30_signoff.rst``
   * - r35
     - f78c2fa (release 3.1 RTL)
     - first layout of release 3.1, partial sign-off groups pass, filter class +41.6 ps
     - +29.6
     - 0
     - +12.0
     - 0
     - 0
     - 9,693
     - ``r35_release31_layout.rst``
   * - r36
     - fe3089d
     - model, filter_sinr case, testbench, planted faults, coverage and mutants, proofs
     -
     -
     -
     -
     -
     -
     - ``r36_release31_function.rst``
   * - r37
     - fe3089d (release 3.1)
     - clean checkout, make signoff, SIGNOFF PASS with pending empty, project checks pass, layout equal to r35's
     - +29.6
     - 0
     - +12.0
     - 0
     - 0
     - 9,693
     - ``r37_release31_signoff.rst``
   * - r38
     - fe3089d (release 3.1)
     - release bars on r37's layout, SIGNOFF PASS, record 19 of 19
     - +29.6
     - 0
     - +12.0
     - 0
     - 0
     - 9,693
     - ``r37_release31_signoff.rst``
   * - r39
     - 6394f01, a6e2c31 (derivative L1)
     - one-lane bench, 12 of 12 runs; two-lane netlist equal to release 3.1's byte for byte; first synthesis
     - +1 (synthesis estimate)
     -
     -
     -
     -
     -
     - ``r40_l1_first_pass.rst``
   * - r40
     - 535cb77 (derivative L1)
     - first full pass to GDS, SIGNOFF FAIL on record only, clk skew 46.1 ps over 40
     - +43.8
     - 0
     - +11.9
     - 1
     - 0
     - 8,577
     - ``r40_l1_first_pass.rst``
   * - r41
     - aa29050 (derivative L1, RTL freeze)
     - same layout at the frozen outline, SIGNOFF PASS with --record, clk skew pending
     - +43.8
     - 0
     - +11.9
     - 1
     - 0
     - 8,577
     - ``r40_l1_first_pass.rst``
   * - r42
     - cccaadb (mended RTL, both parts)
     - layout, release 3.1.1 clk insertion 305.9 ps over 300; derivative within every figure
     - not timed at sign-off
     -
     -
     -
     -
     -
     - ``r42_release311.rst``
   * - r43
     - e820c36 (release 3.1.1)
     - clean checkout, make signoff, SIGNOFF PASS, bus plan run 121.9 um over 121
     - +30.6
     - 0
     - +11.9
     - 1
     - 0
     - 9,729
     - ``r42_release311.rst``
   * - r44
     - e820c36 (derivative L1)
     - clean checkout, make PART=l1 signoff THREADS=4, SIGNOFF PASS, every project check passes
     - +44.3
     - 0
     - +12.2
     - 3
     - 0
     - 8,650
     - ``r42_release311.rst``
   * - r45
     - 5000eed (release 3.1.1)
     - clean checkout, make signoff, SIGNOFF PASS with pending empty, every project check passes
     - +30.6
     - 0
     - +11.9
     - 1
     - 0
     - 9,729
     - ``r42_release311.rst``
