======================================
r05: first routed layout and sign-off
======================================

The layout at 36% starting utilization (267.30 x 178.20 um) went through the
clock tree, global and detailed routing, the routed repair, fillers and the
GDS merge at 8 threads, and the sign-off command ran on it twice.

.. image:: r05_routed.png
   :width: 600

On the way to the routed database several runs were stopped at global
route: 40% starting utilization still overflowed by 48,143, 36% by 23,093
until the track reserve on M4 to M7 came down, and a lower placement density
of 0.35 lost 83 ps of setup. Repair after global route also forced a full
reroute (GRT-9017), so the stage now repairs between two full routes.

The first sign-off run failed four checks, each mended in the routed repair
stage (``flow/eco.tcl``):

- setup in functional mode, ``-0.1406 ns`` from ``scan_in[12]`` to
  ``u_fft_engine.count[5]/SI``. Holding ``scan_en`` at 0 does not stop the
  timer from checking the SI pins of ASAP7's scan flops, so the repair now
  times the functional mode exactly as sign-off does;
- structure, because the stitch left synthesis's tie cells on nets still
  named ``scan_out[k]``, which read as a second driver of each port; the 32
  cells are removed;
- clock slew, 63.5 ps at TT against 60 ps on one register clock pin;
  ``repair_clock_tree -max_slew 45`` cleared it;
- static IR drop of 6.5% with feed points at the ends of the M9 straps; feed
  points every 10.8 um along each M9 supply pin brought it to 2.33%.

The second run::

    rtl          fail   148 of 10273 registers' next states differ from the RTL:
                        u_fft_engine.product_im[0][0] ... (732 registers without a partner)
    ir           fail   drop/VDD 2.3254 % (at most 2), 16.3 mV at
                        u_fft_engine.g_bank[0].u_bank.u_macro (164.57, 74.4)
    record       error  runs/signoff.csv has no row for wildebeest_meas
    SIGNOFF FAIL

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off run 2
   * - setup slack, func and shift, SS
     - +15.4 ps
   * - hold slack, FF
     - +4.1 ps
   * - clock latency, skew, port skew
     - 281.6 ps, 26.6 ps, 13.0 ps
   * - router violations, DRC, LVS
     - 0, pass, pass
   * - placed cells, cell area, utilization
     - 78,595, 10,765 um2, 41.3%
   * - power (workload)
     - 116.9 mW, of which macros 86.3 mW (estimate)
   * - IR drop VDD
     - 2.33%

The rtl check fails because the routed repair rebuilt logic around the
multiplier outputs and gave the operand registers names that the check can
no longer pair. The equivalence job on the final netlist and sign-off's
equiv check both pass. The drop sits on the working buffer, where only one
or two core M5 straps cross each 8.36 um register file. Both fixes went into
run r06.

The project's own checks on this layout: scan shift failed, because the
repair put ``CKINVDCx20`` inverters into five chains and the tracer knew only
``INV`` cells; the clk insertion delay was 304.2 ps against 300; and stage 2
of the tone-buffer read bus had a 125.9 um run against the planned 121 um.
The four-state and latency checks passed.
