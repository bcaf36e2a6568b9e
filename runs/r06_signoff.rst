===========================================
r06: rebuilt layout and whole sign-off run
===========================================

r06 rebuilt the layout from the power grid on, with three changes taken from
r05: M5 straps every 1.08 um over the four working-buffer register files,
an SLVT clock tree, and a routed repair that only sizes and buffers. It ran
``make signoff SIGNOFF_FLAGS=--record`` on commit d8cfb9f, at 8 threads.

.. image:: r06_routed.png
   :width: 600

The IR drop fell from 2.33% to 1.44%, and the clk insertion from 304 ps to
265 ps. Two checks still failed::

    FAIL  rtl     148 of 10273 registers' next states differ from the RTL:
                  u_fft_engine.product_im[0][0] ...
    FAIL  slack   setup/func/SS: -0.1609 ns, scan_in[0] to
                  u_fft_engine.partial_low[0][0][20]$_DFFE_PP_/SI; 1 of 23108 endpoints miss
    SIGNOFF FAIL wildebeest_meas: 26 passed; failed: rtl, slack

The slack miss is a scan pin in functional mode. The SDC gave the idle scan
inputs half a cycle, and chain 0 starts far from its pin, so the SI pin of
its first flop saw 0.5 ns of input delay plus 600 ps of route. r06b timed the
same routed database with a functional scan budget of 0.1 ns, which the tester
can hold, and every setup and hold item passed (setup +9.6 ps, hold +5.9 ps).
The committed SDC now carries the 0.1 ns, but no layout has been rebuilt and
signed off with it.

The rtl check pairs registers by name. Synthesis keeps the multipliers'
``operand_a``, ``operand_b``, ``partial_low`` and ``partial_high`` with three
indices, and the RTL reader flattens them to two, so 732 registers have no
partner and the 148 registers they feed differ. Listed under ``[[retimed]]``
in r06b, they rest on random runs, which never start the transform because it
waits for a whole occasion, and the check stopped with an error. The listing
was taken out again. ``make equivalence-final`` proves the final netlist equal to
the RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
     - r06b (SDC only)
   * - setup slack, func SS
     - +15.4 ps
     - -160.9 ps
     - +9.6 ps
   * - setup slack, shift SS
     - +577.9 ps
     - +586.6 ps
     - +586.6 ps
   * - hold slack
     - +4.1 ps
     - +5.9 ps
     - +5.9 ps
   * - IR drop VDD (estimate)
     - 2.33%
     - 1.44%
     -
   * - clk insertion, skew (own check)
     - 304.2 ps, 27.2 ps
     - 265.3 ps, 31.9 ps
     -
   * - SLVT share
     -
     - 12.0%
     -
   * - placed cells, cell area
     - 78,595, 10,765 um2
     - 79,264, 10,802 um2
     -
   * - power (workload, estimate)
     - 116.9 mW
     - 116.5 mW
     -

The project's own checks all passed on r06: the scan shift through all 16
chains (10,997 flops), the four-state run on the RTL and the synthesized
netlist, the layout figures, both fixed latencies (4 edges on 4,096 writes, 7
on 91,136) and the bus plan (worst stage slack 16 ps on the working-buffer
loop, longest run 117.8 um against 121 um). The bus plan was measured with
placement parasitics, not the routed SPEF.
