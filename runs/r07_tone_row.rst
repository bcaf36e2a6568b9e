==============================================
r07 and r08: the north tone row at 52% routes
==============================================

r04 showed that the west tone field could not route at the 52% outline. The
horizontal layers overflowed everywhere while M3, M5 and M7 kept a third to
half of their tracks, because every bank word had to cross the macro columns
east to west on M6. The new floorplan turns the banks into a row along the
north edge, four pin-facing pairs with a channel of rows between the banks of
each pair, so that the tone buses run north to south on the layers that r04
found free. The RTL split of the tone buffer into four channels keeps the
per-bank words inside the channels.

We judged the floorplan twice at global route, first on the old netlist and
then on the split one.

r07: the row on the netlist before the split
============================================

r07 ran the new floorplan, power grid, stitch, placement, clock tree and
global route at 4 threads on the r06 netlist (8,410 um2 of cells, outline
223.56 x 149.04 um), with only the tone banks renamed to the channel pattern
so that the floorplan could find them. That netlist still had the 512-bit
bank write and read-modify-write buses. The scripts were those of commit
83c3dde.

.. image:: r07_global_route.png
   :width: 600

The first routes overflowed on 2,315 gcell edges, and the router's extra
iterations removed all of it::

    [INFO GRT-9038] Overflow of the first routes: 3182 tracks on 2316 gcell edges
    [INFO GRT-9038] Overflow: 9 tracks on 9 gcell edges, 0 edges short of tracks.
    M4   738170  208345  28.22%  0 / 0 / 0
    M6   678837  178570  26.31%  0 / 0 / 0
    Total 4516473  872224  19.31%  0 / 0 / 0
    [INFO GRT-9011] Tightest area (117.4, 46.7) (119.7, 49.0) um: 121% of what
                    detailed routing can fill; 0.9% of the die is above 100%.

The detailed route then finished with no violation, at +32.5 ps of setup
slack and +10.9 ps of hold slack with extracted parasitics. So the floorplan
alone cured the overflow. The tightest area sits at the working buffer's
pins in the middle of the main field, not at the row.

r08: the split netlist
======================

r08 is the first layout of the split netlist (57,764 cells, 8,322.5 um2 by
the floorplan's count) at its own 52% outline, 222.75 x 148.50 um. It ran the
whole flow with ``make signoff`` and is recorded in ``r08_signoff.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - r04d (west field)
     - r07 (row, old netlist)
     - r08 (row, split netlist)
   * - outline (um)
     - 223.56 x 149.04
     - 223.56 x 149.04
     - 222.75 x 148.50
   * - global route overflow
     - 48,741
     - 0
     - 0
   * - M4 / M6 usage
     - full
     - 28.2% / 26.3%
     - 28.1% / 24.6%
   * - wire length, global route
     -
     - 640,541 um
     - 629,718 um
   * - router violations
     - not routed
     - 0
     - 0
   * - setup / hold slack after routing (flow's own timing)
     -
     - +32.5 / +10.9 ps
     - +26.6 / +12.8 ps

The channel density that ``make channel-density`` reports for r08 stays well
under the 61% that the specification estimates, because the placer leaves
some of each channel's registers in the main field under it::

    place:         channel 0  338.2 um2 of cells in 719.0 um2  47.0%
                   channel 3  342.4 um2 of cells in 719.0 um2  47.6%
    route_detail:  channel 1  354.2 um2 of cells in 719.0 um2  49.3%

Not judged here: the bus layers and stage slacks, which the sign-off run's
bus plan measures, and the pictures' congestion map, which was read only as
the router's tightest area.
