=============================================
r15: release 2.0's bench on release 1.1's RTL
=============================================

Before any RTL of release 2.0 changed, the bench of commit 3fd3030 was run on
the RTL of commit 38e6efa, which holds release 1.1's patches and is release
1.1's function (release 1.1 itself is commit 3277f7a). That bench measures
throughput as worst cases and fails every resource above its budget, drives
cancel_worst's patterns against write-backs and loads, and puts register
accesses in flight at the first edges of a register reset. Each run below
failed for the reason its test was written for, and the other runs passed.

The bench was built by the simulator from ``tb/bench.f`` with the kit's
clock-gate model, and each run started from the project root with
``+test=NAME +period_ns=1.0``.

.. list-table:: Worst figures on release 1.1's RTL
   :header-rows: 1

   * - run
     - worst span against its budget
     - result
   * - ``workload``
     - cancelled resource 20 (entry 40) 1103 cycles, above 1088, under a
       full-rate occasion
     - fail
   * - ``cancel``
     - cancelled resource 4 (entry 9) 1089 cycles, above 1088
     - fail
   * - ``cancel_worst`` (CI subset)
     - 103 spans over their budget: write-backs up to 597 extra cycles
       (two beats and a gap), loads 577 cycles
     - fail
   * - ``cancel_worst`` (whole set, 2,241 write-back and 2,097 load probes)
     - 597 extra cycles (two beats and a gap), 558 under random gaps, loads
       577 and 578
     - fail
   * - ``ctrl_reset_edges``
     - an acknowledge at F1 for each of six accesses in flight
     - fail
   * - ``ctrl_reset_kcoef``
     - a start beat taken after the fall opened an occasion
     - fail

Some lines of the logs::

    cancel_worst write-back, periodic: 597 extra cycles at most, from 110 from -37 on resource 70 (entry 40) (34 probes)
    cancel_worst load, full rate: 577 cycles at most to the next load, from full rate from -40 on resource 1 (entry 41) (4 probes)
    ERROR 300491.4 ns (edge 300491): 103 spans above their bound in all, the first 12 listed
    BENCH FAIL: 13 errors in test cancel_worst
    ERROR 5985.7 ns (edge 5986): local read of 0x001 in flight at F1: reg_ack at F1, with reg_rdata 0x00000001
    ERROR 40835.4 ns (edge 40835): cancelled resource 20 (entry 40) took 1103 cycles to the next load, above 1088; ingress: sent occasion 3 (full rate) wrote from edge 973 to 1484 of the span; write-back from edge 963 to 1085

The test of the enable hold was later made to follow the specification's
edges more closely (a start beat taken at the first ``clk`` edge after the
fall still opens), and the bench now models the rotating pair of release
2.0. On release 1.1's RTL that later bench fails earlier, with ingress words
in the banks of the old map, so this record keeps the failing run of
3fd3030, which reached the budgets. Release 1.1's figures in the README come
from its own sign-off run (r13c).
