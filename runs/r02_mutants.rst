===================================
r02: first sign-off mutant run
===================================

The first mutant run of the sign-off command stopped before drawing any
mutant: with no mutant on, the RTL as Yosys reads it failed 11 of the 12
bench runs, while the same bench passed on the RTL in Verilator and in the
four-state simulator::

    error run: with no mutant on, run test=workload of wildebeest_meas_tb does not
    pass on the RTL as Yosys reads it

In ``basic`` the second occasion reported no survivors for every resource
(``rsrp_now -32768``). Replacing one module at a time by its Yosys reading
pointed at ``tone_ingress``, and there at the fields kept for each half::

    half_layer[3*take_half +: 3]  <= port_tag[14:12];

Yosys put this part-select, based on a one-bit index, at the wrong offset, so
half 1 kept a wrong slot and symbol and its reference was wrong. The fields
are now written by explicit range, and the Yosys reading of every module
passes ``basic`` and ``registers``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench on the RTL as Yosys reads it
     - 11 of 12 runs fail
     - 12 of 12 pass
   * - mutants caught, all modules (bar 85%)
     - not drawn
     - 27 of 30 (90%), 2 more proved equivalent
   * - mutants caught, control logic (bar 70%)
     - not drawn
     - 14 of 20 (70%), 2 more proved equivalent

Nine survivors remain and each needs a better test: an inverted clock at the
reference clock gate, bit 49 of ``rsrp_sum``, a constant in the threshold
pass's last-slot flag, the filter's ``F_PREP`` match, the sequencer's
history snapshot condition, a tone-buffer in-flight flag, the descrambler's
reset of ``load_valid``, the transform's guard capture on ``res_start``, and
the sequencer's choice between two full halves.
