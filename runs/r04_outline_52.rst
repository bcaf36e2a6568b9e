========================================
r04: the 52% outline does not route yet
========================================

The outline that 52% starting utilization gives at width to height 1.5 is
223.56 x 149.04 um (core 219.24 x 144.72 um), from 8,410 um2 of cells and
7,979 um2 of macros after synthesis. Four global routes on it failed. Each ran
from the floorplan through the clock tree at 4 threads on the same netlist,
with one change each, judged at global route.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - nets across the tone field
     - tracks
     - total overflow
   * - r04a
     - floorplan of r01
     - 3,339 (x = 0 to 40.5 um)
     - 2,403
     - 110,889
   * - r04b
     - 1,800 bank registers of tone columns 1 and 2 held in channel 1
     - 5,233 (x = 0 to 37 um)
     - 2,469
     - 213,929
   * - r04c
     - channel 1 left without rows
     - 5,835 (x = 0 to 139 um)
     - 4,550
     - 55,188
   * - r04d
     - as r04c, and the working buffer as one row of four
     - 6,059 (x = 0 to 121 um)
     - 4,824
     - 48,741

The router's own diagnosis in r04a::

    [WARNING GRT-1285] 3339 nets must cross the edge of the area from (0.0, 0.0)
    to (40.5, 149.0) um, but at these settings the router counts 2403 tracks across it

Tone columns 2 and 3 block M1 to M4, and M5 and M7 run north to south, so
only M6 crosses them east to west. Cells that the placer puts into channel 1
therefore take M6 tracks for every net they have in the main field. Holding
the bank registers in the channel (r04b) made it worse, because those
registers read and write wide words that the read select, the reorder window
and the canceller use in the main field. An empty channel (r04c) moved the
limit from the tone field to the middle of the die, and a flatter working
buffer (r04d) cut the overflow a little further.

The last congestion report shows where the die runs short::

    Layer   Resource   Demand   Usage   Total congestion
    M2        619517   353919  57.13%   21481
    M4        738124   484467  65.63%   14598
    M6        678837   400844  59.05%   10877
    M3, M5, M7                  32-48%   under 700 each

Every horizontal layer overflows while the vertical ones have a third to
half of their tracks free. The data flows east to west over a die that is
1.5 times as wide as it is high, so at 56% placed utilization the horizontal
layers run out. Two ways remain, neither tried yet: a floorplan that puts the
tone field along the north edge, so the tone buses run north to south on the
free vertical layers, or a tone buffer whose read select and write-back sit
beside each column, so that only the four selected tones cross the field.

Until then the flow lays the design out at 36% starting utilization, where
it routes (runs r05 and later). The outline target is open and stands in
``signoff/pending``. The changes of r04b to r04d were made to copies of
``flow/gplace.tcl`` and ``flow/floorplan.tcl`` for these runs and are not
part of the flow.
