=========================
r01: first full placement
=========================

The first placement of the whole RTL at ``LANES = 2`` ran synthesis, the
floorplan, the power grid, the scan flop swap, global placement, the scan
stitch and detailed placement with repair, all at 4 threads.

.. image:: r01_placed.png
   :width: 600

Three faults of the flow showed up on the way, each found in the layout or
the reports.

Channel 1 stayed empty in the picture. ``tapcell -row_min_width 14`` also
dropped the 14.04 um rows of the channel, so nothing could be placed between
tone columns 1 and 2. The floorplan now cuts the rows itself, drops pieces
under 14 um and then places taps. The rows went from 810 to 1,293 and the
channel filled with the bank registers.

With a 1.08 um core margin, macros flush with a core edge had their M4 pins
off the track grid. A 2.16 um margin puts the core corner on the row, site
and M4 track grids at once.

The first equivalence check of the stitched netlist failed with 10,452
differing points, because the transform RTL changed between synthesis and
the reference. Both now read one copy of the RTL taken when synthesis starts,
and the check passes.

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - placement
   * - WNS at SS, ideal clocks
     - -794 ps
     - +19.5 ps
   * - TNS
     -
     - 0
   * - cells
     - 59,893 synthesized
     - 67,880
   * - SLVT share
     - 9.8%
     - 8.6%
   * - utilization
     - 52% (floorplan)
     - 57%

The -794 ps before repair came from a reset inverter with a fanout of 395,
which repair buffers. The worst path after placement is the first multiplier
half of the transform (``operand_b`` to ``partial_low``), as expected from the
synthesis estimate::

    Startpoint: u_fft_engine.operand_b[1][0][4]$_DFFE_PP_
    Endpoint: u_fft_engine.partial_low[1][0][28]$_DFFE_PP_

Not checked in this run: clock tree, hold, routing and anything after.
