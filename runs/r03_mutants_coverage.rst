=======================================
r03: surviving mutants and coverage
=======================================

The mutant run of r02 passed its bars but left nine survivors. Each got a
better test from the specification, or an argument that no port can see it.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 11
     - clock of the reference clock gate inverted
     - caught: the first resource of an occasion must read its first tone
       exactly ``87 + q`` cycles after its map read, and the mutant finishes
       the reference a cycle early
   * - 92
     - history snapshot never cleared after a tap snapshot
     - caught in ``registers``: a ``TAP_I`` read, then a history pair that
       straddles the entry's first update
   * - 94
     - a tone-buffer in-flight flag stuck at 1
     - caught in ``cancel``: restart beats during a third occasion's
       write-back hold a read in bank 0, and the weak resource's report moves
   * - 108
     - the sequencer ignores which full half is older
     - caught in ``overrun``: both halves are made full before the engine
       picks one
   * - 13
     - bit 49 of ``rsrp_sum`` inverted every edge
     - not observable: the sum is read only after an even number of edges,
       and ``rsrp_lin`` never exceeds 2^40 (full scale, by Parseval)
   * - 27
     - a constant in the last-slot flag of the threshold pass
     - not observable: the two forms differ only at capture counts where
       both slots are capture slots
   * - 91
     - the filter's ``F_PREP`` match stuck at 1 for ``mul_operand``
     - not observable: the operand's inputs do not change between
       ``F_PREP`` and ``F_ADD``
   * - 99
     - the descrambler's reset of ``load_valid`` removed
     - not observable: the transform is in reset in the same cycle and drops
       the group
   * - 106
     - the transform's guard loaded a cycle late
     - not observable: the guard is read only when the forward transform
       starts, at least 72 cycles later

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - mutants caught, all modules
     - 27 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 17 of 20
   * - line coverage
     - 98.83%
     - 99.09%
   * - branch coverage
     - 97.19%
     - 97.78%
   * - bench time, 12 runs in Verilator
     - 2.29 s
     - 2.45 s

Four arms that no input reaches are excluded from coverage, each with its
reason in the sign-off configuration. The write-back's saturation arms in the
canceller can be reached but no stimulus drives them, which needs two strong
cells in different groups on the same tones. Two of the new checks rest on
latencies of the RTL that the specification now states (the reference
request 3 cycles after the map read, and the release of a half two edges
after its last history write).
