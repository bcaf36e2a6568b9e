=================================
Wildebeest-MEAS integration notes
=================================

Wildebeest-MEAS is the NR CSI-RS layer-3 measurement engine, a flat hard block
in ASAP7 with a 1.0 GHz core clock (``clk``), a 250 MHz register clock
(``ctrl_clk``) and 15 SRAM macros. Its outline is 222.75 x 148.50 um
(33,078 um2), fixed at RTL freeze. The eight tone banks stand in a row along
the north edge. The block abuts the front-end FFT on its north edge, where the
tone input and the reports are, and takes the register port, clocks, resets
and scan on its south edge.

Signals are routed on M1 to M7 and power on M8 and M9. The LEF obstructs M1 to
M9 and the threshold-voltage implant layers (LVT, RVT and SLVT, N and P) over
the whole outline, so nothing of the chip may be routed or placed over the
block.

What the ports do and how the registers behave is in *Wildebeest-MEAS
interface*. The floorplan, clock trees, bus plan and power grid are in
*Wildebeest-MEAS specification*, sections "Floorplan", "Clock tree", "Bus
plan" and "Power grid". Every measured figure below comes from the sign-off run
r08 at this outline (run record r08). That run passed every check except two
entries of the pending list that no longer had anything under them, and those
entries have been removed.

Ports
=====

All 327 signal pins are on M5, on the north and south edges only. Each pin is
0.024 um wide and reaches 0.084 um in from the die edge. Positions are pin
centres in um from the west edge. The LEF gives every pin, and its pins agree
with the final DEF of r08.

The delays in the tables are the maximum input and output delays of the
functional constraints. Every minimum delay is 0. Every input is timed as
driven by a ``BUFx2_ASAP7_75t_L`` and every output as loading 10 fF, in both
modes. Section "Timing at the ports" says what the delays count from.

North edge
----------

The north pins sit on a pitch of 0.576 um in the front end's order, from west
to east ``tone_valid``, ``tone_tag[0]`` to ``tone_tag[15]`` and ``tone_data``,
then after a gap ``rpt_valid``, ``rpt_ready`` and ``rpt_data[0]`` to
``rpt_data[63]``. The front end interleaves ``tone_data`` by lane, so bit ``b``
of lanes 0 to 3 (``tone_data[b]``, ``[32 + b]``, ``[64 + b]`` and
``[96 + b]``) are neighbours. For example, ``tone_data[0]`` is at 12.972 um and
``tone_data[32]`` at 13.548 um.

.. list-table::
   :header-rows: 1

   * - port
     - x (um)
     - layer
     - direction
     - clock
     - delay (ns)
   * - ``tone_valid``
     - 3.180
     - M5
     - in
     - ``clk``
     - 0.40
   * - ``tone_tag[k]``
     - 3.756 + 0.576 k (3.756 to 12.396)
     - M5
     - in
     - ``clk``
     - 0.40
   * - ``tone_data[32 L + b]``, lane ``L`` and bit ``b``
     - 12.972 + 0.576 (4 b + L) (12.972 to 86.124)
     - M5
     - in
     - ``clk``
     - 0.40
   * - ``rpt_valid``
     - 182.172
     - M5
     - out
     - ``clk``
     - 0.45
   * - ``rpt_ready``
     - 182.748
     - M5
     - in
     - ``clk``
     - 0.45
   * - ``rpt_data[k]``
     - 183.324 + 0.576 k (183.324 to 219.612)
     - M5
     - out
     - ``clk``
     - 0.45

The order is the front end's and is recorded once, in ``flow/north_pins.csv``
(position, group and pin), which ``scripts/north_pins.py`` writes. The
floorplan places the pins from it, the floorplan check fails a layout whose
north pins depart from it, and ``make lef-check`` holds the LEF's north pins to
the same table and to the final DEF. A change of order must come from the
front end and is made in the script.

South edge
----------

The clocks and resets form a fixed group near the middle of the edge, under
the working buffer, and the register port lies just east of them. The pin
placer of release 1.0 interleaved the register port's bits, so the table gives
the span of each bus and the LEF gives every bit. Each scan pin sits under one
end of its chain, and section "Scan" gives them chain by chain.

Every later release keeps these places. ``scripts/south_pins.py`` copies each
south pin of release 1.0's LEF (``views/wildebeest_meas_1.0.lef``) into
``flow/south_pins.csv`` (pin, layer, x, y and edge), the floorplan places the
pins from it, and ``make south-pins-check`` fails when the table differs from
a fresh copy. The scan stitch then starts each chain at the flop nearest its
``scan_in`` and ends it at the flop nearest its ``scan_out``.

.. list-table::
   :header-rows: 1

   * - port
     - x (um)
     - layer
     - direction
     - clock
     - delay (ns)
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 14.556 to 212.364
     - M5
     - in, out
     - ``clk`` (chains 0 to 14), ``ctrl_clk`` (chain 15)
     - 0.10 (chains 0 to 14), 2.0 (chain 15)
   * - ``clk``
     - 114.780
     - M5
     - in
     -
     -
   * - ``rst_n``
     - 114.972
     - M5
     - in
     - asynchronous
     - 1.0 (bound)
   * - ``ctrl_clk``
     - 115.164
     - M5
     - in
     -
     -
   * - ``ctrl_rst_n``
     - 115.356
     - M5
     - in
     - asynchronous
     - 1.0 (bound)
   * - ``reg_we``
     - 126.684
     - M5
     - in
     - ``ctrl_clk``
     - 2.0
   * - ``reg_wdata[31:0]``
     - 126.876 to 141.660
     - M5
     - in
     - ``ctrl_clk``
     - 2.0
   * - ``reg_req``
     - 131.292
     - M5
     - in
     - ``ctrl_clk``
     - 2.0
   * - ``reg_rdata[31:0]``
     - 131.484 to 138.780
     - M5
     - out
     - ``ctrl_clk``
     - 2.0
   * - ``reg_ack``
     - 132.636
     - M5
     - out
     - ``ctrl_clk``
     - 2.0
   * - ``reg_addr[11:0]``
     - 137.052 to 141.468
     - M5
     - in
     - ``ctrl_clk``
     - 2.0
   * - ``scan_en``
     - 160.092
     - M5
     - in
     -
     - constant, 0 in functional mode

Timing at the ports
===================

The tone inputs go straight into the port register, while ``rpt_ready`` and
the register port's inputs pass a few gates of control and address decode
before their first registers. Every output comes from a register through
buffers. No port path passes through an SRAM.

The port delays do not count from the clock pin. The constraints refer every
input and output delay of a clock to that clock's arrival at one register,
the one whose arrival is nearest the mean over all the clock's registers at
every corner (``at_mean_arrival``, which gives the delays a reference pin).
Macros and clock gates are left out of the mean. Before the clock tree is
built the delays count from the ideal clock. The mean arrivals in r08 were:

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 203.4
     - 152.6
     - 125.2
   * - ``ctrl_clk``
     - 57.9
     - 43.1
     - 35.0

A neighbour's budget therefore holds when the chip's clock reaches the
block's registers at the same time as the neighbour's own, that is when the
chip's tree treats the ``clk`` pin as a sink with this insertion behind it.
The Liberty models carry the insertion in their arcs, so a chip-level timer
sees the whole path. The port registers stay close to the mean. In r08 the
241 port registers of ``clk`` were within 8.6 ps of it at SS and the 80 of
``ctrl_clk`` within 0.4 ps.

The reset inputs have an input delay of 0 only to anchor them for the timer.
Their paths to the reset synchronizers are bounded at 1.0 ns, ignoring clock
latency, with no hold check.

In scan shift both clocks run at 10 ns and ``scan_en`` is held at 1. The tone,
report and register ports keep their functional delays. The scan pins'
budgets of both modes are given in section "Scan".

Every endpoint met setup and hold in both modes at SS, TT and FF in r08. The
figures at the ports were these:

.. list-table::
   :header-rows: 1

   * - check (r08)
     - worst slack
     - path
   * - output setup, functional, SS
     - +171.0 ps
     - ``rpt_data[43]``
   * - output hold, FF
     - +53.9 ps
     - ``scan_out[2]``
   * - reset recovery, functional, SS
     - +778.4 ps
     - ``rst_n`` to ``u_rst_core``
   * - output setup, shift, SS
     - +7.18 ns
     - ``scan_out[1]``

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - period, functional
     - period, shift
     - sinks
     - insertion (ps)
     - skew (ps)
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 10,967
     - 222.4 (target 300)
     - 22.3 (target 40)
   * - ``ctrl_clk``
     - 4.0 ns
     - 10 ns
     - 122
     - 61.6 (target 200)
     - 1.1 (target 30)

Insertion and skew are the project's own check of r08's final database, from
the late arrivals at the slow corner without the OCV derates. The ``clk``
sinks include the 19 SRAM clock pins. No clock pin saw a slew above 42.3 ps
at the typical corner (limit 60 ps).

``clk`` and ``ctrl_clk`` have no phase or frequency relation and may come from
unrelated sources. Both are used on their rising edge only. Every path between
them passes a four-phase handshake with two-flop synchronizers, or carries the
filter coefficient that software changes only while the engine is idle. The
constraints bound each such path at 1.0 ns and do not check its hold. The
block is closed with 30 ps of setup and 10 ps of hold uncertainty on both
clocks, so jitter beyond that must be covered at chip level.

``rst_n`` and ``ctrl_rst_n`` are active low and may be asserted at any time.
Each is released inside the block through a synchronizer in its own clock
domain, so the chip needs no release timing. Every flop behind the
synchronizers resets synchronously, so the clock must run while its reset is
low. Hold each reset low for at least three edges of its clock, two to pass
the synchronizer and one to clear. ``ctrl_rst_n`` also clears the core's half
of the register handshake through a synchronizer in ``clk``, so ``clk`` must
run during a register reset too. The core leaves reset four ``clk`` edges
after ``rst_n`` rises.

Either reset can be used alone. What a core reset or a register reset does to
traffic in flight is given in *Wildebeest-MEAS interface*, sections "Register
port" and "Outcomes where requests meet".

Scan
====

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. The
stitch cuts the ``clk`` flops by x into 15 groups of equal size, and each
chain runs north through the west half of its group and back south through
the east half. Chain 15 holds the 120 scan flops of ``ctrl_clk``. Each scan
pin was put on the free M5 track of the south edge nearest the x of its
chain's first or last flop. The stitch stage writes each chain's clock,
length and end flops into ``build/stitch/scan_chains.rpt``, which the pattern
generator needs.

Shift runs at 100 MHz on both clocks with ``scan_en`` at 1, which selects the
scan input of every flop and opens every clock gate. Every scan pin then gets
2.5 ns of input or output delay, a quarter of the period for the tester's
skew and the pad and board delays. ``scan_en`` must be 0 in functional mode,
where it is timed as a constant. The tester holds the scan pins still in that
mode, so chains 0 to 14 keep only 0.10 ns each way, enough to stay
constrained. Chain 15 runs on ``ctrl_clk``, whose 4 ns period leaves room for
the register port's 2.0 ns, and is timed with it. Sign-off holds every scan
pin to the budget of its chain in both modes.

The ASAP7 scan flop (``SDFH``) stores the complement of its scan input, so
the data inverts at every flop. The project's scan-shift check traced every
chain of the r08 netlist, counting the flops and the inverters between them,
and shifted patterns through all 16 chains (11,064 flops in 954 cycles). With
an even count ``scan_out`` gives the bit that went in, and with an odd count
its complement.

.. list-table:: Scan chains (r08)
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
     - inversions
   * - 0
     - ``clk``
     - 730
     - 14.556
     - 17.676
     - 746
   * - 1
     - ``clk``
     - 730
     - 26.028
     - 37.212
     - 750
   * - 2
     - ``clk``
     - 730
     - 39.036
     - 51.852
     - 752
   * - 3
     - ``clk``
     - 730
     - 59.340
     - 67.068
     - 730
   * - 4
     - ``clk``
     - 730
     - 82.188
     - 83.340
     - 732
   * - 5
     - ``clk``
     - 730
     - 87.516
     - 101.100
     - 732
   * - 6
     - ``clk``
     - 730
     - 106.428
     - 126.108
     - 752
   * - 7
     - ``clk``
     - 730
     - 125.532
     - 142.284
     - 736
   * - 8
     - ``clk``
     - 730
     - 142.860
     - 145.116
     - 736
   * - 9
     - ``clk``
     - 729
     - 155.004
     - 163.452
     - 745
   * - 10
     - ``clk``
     - 729
     - 170.220
     - 171.516
     - 743
   * - 11
     - ``clk``
     - 729
     - 180.828
     - 185.340
     - 735
   * - 12
     - ``clk``
     - 729
     - 191.724
     - 193.164
     - 731
   * - 13
     - ``clk``
     - 729
     - 197.052
     - 202.284
     - 741
   * - 14
     - ``clk``
     - 729
     - 208.716
     - 212.364
     - 735
   * - 15
     - ``ctrl_clk``
     - 120
     - 143.436
     - 144.012
     - 120

Chains 0 to 8 and chain 15 have an even number of inversions and chains 9 to
14 an odd number. The first two flops of each of the three reset
synchronizers (six flops with asynchronous clear) are the only flops off the
chains.

Spare cells
===========

The standard-cell field carries 24 groups of spare cells, so that a later fix
can be made in the metal layers alone. Release 1.1 had none and had to be an
ECO of the base layer. The groups stand on a grid of eight columns and three
rows over the field between the south core edge and the halo under the tone
row, which keeps them out of the tone row's channels and the strip above it.
Each group takes the free row span nearest its grid point. Where the point
falls on a macro the group moves aside, for example 14 um west for the one
beside the tap store. With a pitch of about 27 um by 30 um, every point of
the field lies within about 20 um of a group.

Each group is one row piece of about 8 um, in RVT like most of the design:

.. list-table:: One spare group
   :header-rows: 1

   * - cell
     - count
     - typical use in a metal fix
   * - ``SDFHx1``
     - 1
     - a new register
   * - ``INVx2``
     - 2
     - inversion, and the select of a mux
   * - ``BUFx2``
     - 1
     - a long new net
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - general logic
   * - ``NAND3x1``, ``NOR3x1``
     - 1 each
     - AND and OR of three or four inputs
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - AND-OR logic
   * - ``AO22x1``
     - 1
     - a two-input mux with an ``INVx2`` on the select, because the kit has
       no mux cell
   * - ``XOR2x1``
     - 1
     - compares and parity
   * - ``TIELOx1``
     - 1
     - ties every input of the group

The mix and count follow the ECO of release 1.1, which added 48 cells: five
scan flops and 43 gates, most of them AND and OR of two to five inputs, AO and
OA compounds and six inverters. A metal fix can only use the spares near the
change and has to build wide AND and OR gates from NAND, NOR and compound
gates, so it takes more gates than a synthesized patch. The 24 groups hold
360 gates and 24 flops, about eight times the gates and five times the flops
of that ECO, and a patch that stays within one unit still finds two to four
groups within 30 um.

.. list-table:: Cost of the spare cells (release 1.1 netlist, final layout)
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 408 (360 gates, 24 flops, 24 ties)
   * - area
     - 50.4 um2
   * - share of the standard-cell area
     - 0.52% of 9,762.5 um2 (taps and fillers aside)
   * - clk scan chains
     - 731 or 732 flops, 730 or 731 without spares

The spare cells are placed by their own stage (``flow/spares.tcl``) after the
first global placement and before the scan stitch. Every cell is LOCKED there,
so the detailed placement of the place stage legalizes the logic around the
groups and no later placement moves them. Every input is tied to the group's
``TIELOx1`` and the outputs are left open. The gates, the ties and the tie
nets are dont_touch, so no repair step removes, resizes or buffers them.

The spare flops cannot be dont_touch, because the tree builder refuses to
connect the clock pin of a dont_touch flop. They are scan flops on ``clk``
with ``D`` tied low and ``SE`` on ``scan_en``, and the stitch puts them on the
chains like any other flop. We chose this for three reasons. A flop on a chain
drives the next stage, so it is never dead logic to a cleanup step. An ECO
that uses a spare flop only moves its ``D`` and adds loads to its ``QN``, and
the flop is already on a chain and tested. And every scan flop of the layout
stays on a chain, as the floorplan check requires.

The clock pins are on the ``clk`` tree rather than tied. All five new flops of
release 1.1 were on ``clk``. A flop with a tied clock would need a new clock
branch in the ECO, which a metal fix can only make as an unbalanced tap off a
leaf net, with hold to be closed again around it. On the tree, each spare flop
has the insertion delay of its leaf, for the cost of 24 more clock pins. There
are no spare flops on ``ctrl_clk``, whose logic is the small register port.

The spares stage writes what it placed into ``build/spares/spare_cells.rpt``.
``make spare-check`` holds the final DEF, the final netlist and the hand-off
netlist to that list (same cell, same place, FIXED), which are the netlists
that the equivalence check, LVS and the gate-level bench read. ``make
spare-cells`` runs the same check and writes ``views/spare_cells.csv`` with
each instance, cell and location of the final layout.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, always on. The supply
pins are the M9 straps, 20 of each net, 1.6 um wide and running the full
height of the block. The ``VSS`` straps are centred at x = 6.16 + 10.8 k um
and the ``VDD`` straps at x = 11.56 + 10.8 k um, for k = 0 to 19, so a pair
repeats every 10.8 um. The LEF gives them. It also lists the ends of the M8
mesh at the east and west edges, 0.04 um long, as part of the supply pins.
The chip should connect on M9, where the block's analysis feeds the grid.

Below M9 the grid has an M8 mesh at the same pitch, M7 straps that join it to
the M6 straps (M6 and M8 both run horizontally), M5 and M6 straps every
5.4 um, and M1 and M2 rails on every row. The working-buffer register files
get extra M5 straps of their own.

Static IR drop is held to 2% of the supply on each rail, judged at the typical
corner of 0.7 V from the M9 pins. The analysis takes the supply as ideal at
feed points one every 10.8 um along every M9 strap (13 a strap, from y = 5.4
to 135.0 um, 260 a net), so the chip must feed every strap along its length.
The 2% is the block's own limit. In a hierarchy the IR limit is shared between
the levels, so the chip's drop down to these pins adds to the block's and
must fit in what the chip's budget leaves.

.. list-table:: Static IR drop (r08, estimate)
   :header-rows: 1

   * - rail
     - drop
     - worst place
   * - ``VDD``
     - 1.52% (10.6 mV)
     - working buffer, bank 2
   * - ``VSS``
     - 1.72% (12.1 mV)
     - working buffer, bank 0

The load is the cells' power on the workload test's activity at the typical
corner, and the SRAMs' power. The activity comes from the simulator run
without cell delays, so glitch power is left out. For the SRAMs the analysis takes
what their Liberty views state and adds 3 mW for each of the 11 single-port
macros and 2 mW for each of the four 1R1W register files of the working
buffer, 41 mW in all. These macro figures are estimates. In r08 the block
came to 109.5 mW on the workload, 86.2 mW of it in the macros.

Hand-off views
==============

``make views`` builds the hand-off views from the final database, one kind of
view a session, and each part can be built alone. The LEF and the two Liberty
models are committed in ``views/`` (``make views-commit`` copies new ones
there), while the others are built and not committed. The sign-off run compares the committed files with a fresh build and
fails if they differ. The views were added after r08, and run record r08
lists them as not judged.

.. list-table::
   :header-rows: 1

   * - view
     - target
     - file
     - contents
   * - LEF
     - ``make views-lef``
     - ``views/wildebeest_meas.lef``, committed
     - the abstract, with the outline, the signal pins on M5 in their routed
       shapes, the supply pins on M9 and the obstructions over the whole
       outline. ``make lef-check`` holds its north pins to
       ``flow/north_pins.csv`` and to the final DEF.
   * - Liberty
     - ``make views-lib``
     - ``views/wildebeest_meas_SS.lib`` and ``_FF.lib``, committed
     - timing models of functional mode at the slow and fast corners, timed
       on the routed parasitics, with the clock insertion in their arcs
   * - SPEF
     - ``make views-spef``
     - ``build/views/wildebeest_meas_SS.spef`` and ``_FF.spef``
     - parasitics of the routed block, from the flow's own extraction with
       the kit's rules
   * - netlist
     - ``make views-netlist``
     - ``build/views/wildebeest_meas.v`` and ``wildebeest_meas.physical.v``
     - the routed netlist without taps and fillers, and a second one with
       them and the supply connections. The SRAMs are instances of the
       kit's macros.
   * - SDC
     - ``make views-sdc``
     - ``build/views/wildebeest_meas.func.sdc`` and ``.shift.sdc``
     - the constraints of both modes as signed off, in plain SDC with times
       in ps and capacitances in fF. Every port delay names its reference
       pin. ``make sdc-check`` reads them with the kit's files and the
       netlist alone.
   * - GDS
     - ``make gds``
     - ``build/final/wildebeest_meas.gds``
     - the final DEF merged with the kit's cell layouts. The kit ships no
       layout for the SRAMs, so their cells stay empty and DRC and LVS took
       them as black boxes with their LEF pins.

The SDC views are written by the timer from the project's constraints, read
on the final database with the clock tree propagated, so they need none of
the sign-off command's procedures. The reference pin of each clock is the
register whose arrival is nearest the mean at the slow corner, the one that
the sign-off run takes, and every delay of that clock counts from it. The driving cells name
no library, so one file serves every corner, and ``set_units`` at the top
makes a reader that works in other units warn. ``make views-sdc`` times
the slow corner once with the project's constraints and once with the written
ones. It fails if the worst slack of any path group, over the whole block or
on the paths from the inputs or to the outputs, moves by more than 1 ps, or if
the written file does not read back into itself. On the final database of
release 1.0 no group moved by more than 0.4 ps.

``make sdc-check`` reads each SDC view in a session of its own with only the
kit's LEF and Liberty and ``wildebeest_meas.v``. It fails on any warning or
error of the reader (a name that matches nothing, an unknown command), on a
line that is not plain SDC (a ``source``, a procedure, a Tcl variable) and on
any finding of ``check_setup``, such as an unconstrained endpoint or a port
without a delay.

Note these limits of the Liberty models:

- ``write_timing_model`` leaves out path exceptions given with ``-to`` or
  ``-through``. Here that drops the 1.0 ns bounds between ``clk`` and
  ``ctrl_clk`` and the hold cuts between them, so a model may be tighter than
  the block.
- The platform has one set of RC rules, which serves both corners. The SS and
  FF SPEF therefore hold the same parasitics, and the two models differ only
  in their cells.
- The models are timed without the inputs' driving cell, because the one on
  each clock port would count into every arc. No model of shift mode is
  built.

Release 1.1
===========

Release 1.1 is a functional ECO of release 1.0 on its routed database. It
keeps the ports, the pin shapes and positions, the north pin order and the
outline, which its sign-off configuration holds against release 1.0's final
DEF, so the LEF of release 1.1 is the one in ``views/``. What changes at the
ports and registers is in *Wildebeest-MEAS interface* and in section "Changes
from release 1.0" of *Wildebeest-MEAS specification*. Software sees it in the
reports' ``occasion`` field, ``CAPTURE``, ``STALL_CYCLES``, ``FRAME_ERRORS``
and the register port during a register reset.

``make eco1-views`` builds the views of release 1.1 in ``build/eco1/views``
by the same rules as above. Its two Liberty models are committed in
``views/eco1/`` (``make eco1-views-commit``), and the ECO's sign-off run
compares them with a fresh build. Its scan chains are those of release 1.0
with five new flops, each after its nearest flop of release 1.0, and one flop
less. Chains 7 and 8 grow to 731 and 733 flops and the others keep their
lengths, so a shift through every chain takes 957 cycles instead of 954
(``build/eco1/eco/scan_chains.rpt`` gives each chain's ends).

Estimates from the SRAM views
=============================

The kit's SRAMs (``fakeram_256x64``, ``fakeregfile_64x64``,
``fakeram7_128x64``) come as abstract views, a LEF and a Liberty at the
typical corner only, with no layout. The real memories must fit the same
footprints and pin positions. These figures rest on the abstract views and are
estimates:

- every timing figure at an SRAM pin. The constraints derate the SRAM arcs by
  10% each way at every corner, twice the 5% of the cells. This covers the
  slack of every stage that starts or ends at an SRAM and the hold buffers at
  the SRAM inputs. In r08 the worst setup path at SS runs between two flops
  of the transform (+35.7 ps), but at TT and FF it starts at a working-buffer
  output.
- the SRAM power, and with it the block's power (109.5 mW) and the IR drop
  (1.72%) of r08.
- DRC and LVS at the SRAMs, which were taken as black boxes.

No port path touches an SRAM, so the arcs of the block's Liberty models do not
rest on these views.
