=================================
Wildebeest-MEAS integration notes
=================================

Wildebeest-MEAS is the NR CSI-RS layer-3 measurement engine, a flat hard block
in ASAP7 with a 1.2 GHz core clock (``clk``, 832 ps), a 250 MHz register
clock (``ctrl_clk``) and 15 SRAM macros. Its outline is 222.75 x 148.50 um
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
plan" and "Power grid". These notes describe release 3.1.1, which mends a
history read after a register reset in release 3.1. Release 3.1 added a
second filter coefficient per layer and a revision register to release 3.0,
the 1.2 GHz speed grade of release 2.2 (*Wildebeest-MEAS specification*,
sections "Speed grade", "Changes from release 3.0" and "Changes from release
3.1"). Release 3.1.1 has release 3.0's clocks, cycle counts, outline and
pins, with a new layout from synthesis on. Section "Changes from release
3.1" gives release 3.1.1's sign-off figures, taken from its run r45, and
what changes for software and for the chip, and section "Changes from
release 3.0" gives release 3.1's. The scan chains, the hand-off views and
the spare cells below are release 3.1.1's as well. The other figures come from release 3.0's
sign-off run r30, made from a clean checkout of commit 3221d16, unless they
are marked otherwise, and section "Changes from release 2.2" gives what
release 3.0 changed.

Ports
=====

All 327 signal pins are on M5, on the north and south edges only. Each pin is
0.024 um wide and reaches 0.084 um in from the die edge. Positions are pin
centres in um from the west edge. The LEF gives every pin. Its north pins
agree with the final DEF of r30, and every pin and the outline are those of
release 1.0 (sections "Changes from release 2.2", "Changes from release 2.0"
and "Changes from release 1.1").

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
``flow/south_pins.csv`` (pin, layer, x, y and edge), and the floorplan places
the pins from it. ``make south-pins-check`` fails when the table differs from
a fresh copy. The pins are fixed before the scan stitch, which builds each
chain to its own pair (section "Scan").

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
     - 0.832 (bound)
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
     - 0.832 (bound)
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
buffers, except that ``reg_ack`` and ``reg_rdata`` also pass the AND gate that
masks them during a register reset. The mask is the first release flop of
``u_rst_ctrl``, a ``ctrl_clk`` flop, so no path runs from ``ctrl_rst_n`` to a
signal port. No port path passes through an SRAM.

The port delays do not count from the clock pin. The constraints refer every
input and output delay of a clock to that clock's arrival at one register,
the one whose arrival is nearest the mean over all the clock's registers
(``at_mean_arrival``, which gives the delays a reference pin). The register
is chosen at each corner, so the reference pin can differ between corners.
Macros and clock gates are left out of the mean. Before the clock tree is
built the delays count from the ideal clock. The mean arrivals in r30 were:

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 226.0
     - 171.2
     - 141.1
   * - ``ctrl_clk``
     - 87.6
     - 65.9
     - 54.0

A neighbour's budget therefore holds when the chip's clock reaches the
block's registers at the same time as the neighbour's own, that is when the
chip's tree treats the ``clk`` pin as a sink with this insertion behind it.
The Liberty models carry the insertion in their arcs, so a chip-level timer
sees the whole path. The port registers stay close to the mean. In r30 the
241 port registers of ``clk`` were within 10.0 ps of it at SS (limit 41.6 ps,
5% of the period) and the 81 of ``ctrl_clk`` within 3.0 ps. The reference
pins, read from the port paths of r30's timing tables, were these:

.. list-table:: Reference pins (r30)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - ``u_fft_engine.partial_low[187]``
     - ``u_sequencer.leader_rsrp[11][10]``
     - ``u_tone_buffer.pair_queue[483]``
   * - ``ctrl_clk``
     - ``u_reg_if.cross_addr[6]``
     - ``u_reg_if.cross_addr[10]``
     - ``u_reg_if.cross_addr[5]``

The reset inputs have an input delay of 0 only to anchor them for the timer.
Their paths to the reset synchronizers are bounded at 832 ps, one ``clk``
period, ignoring clock latency, with no hold check.

In scan shift both clocks run at 10 ns and ``scan_en`` is held at 1. The tone,
report and register ports keep their functional delays. The scan pins'
budgets of both modes are given in section "Scan".

Every endpoint met setup and hold in both modes at SS, TT and FF in r30. The
figures at the ports were these:

.. list-table::
   :header-rows: 1

   * - check (r30)
     - worst slack
     - path
   * - input setup, functional, SS
     - +102 ps (bus plan)
     - ``rpt_ready``
   * - input hold, functional, FF
     - +16.8 ps
     - ``scan_in[15]``, a ``ctrl_clk`` input
   * - output setup, functional, SS
     - +141.7 ps
     - ``rpt_data[13]``
   * - output hold, FF
     - +55.2 ps
     - ``scan_out[0]``
   * - reset recovery, functional, SS
     - +588.6 ps
     - ``rst_n`` to ``u_rst_core``
   * - output setup, shift, SS
     - +7.24 ns
     - ``scan_out[11]``

The sign-off run's timing tables list the five worst paths of each clock,
and two of the figures above lie outside them. No input is among the five
worst setup paths of ``clk`` at SS (+34.4 to +38.8 ps), so the input setup is
the bus plan's, measured on the same layout with the sign-off run's
extraction. It gave the tone pins +137 ps, and the report outputs +144 ps,
2 ps above the sign-off figure. At FF no input of ``clk`` is among the five
worst hold paths of ``clk`` (+11.5 to +12.0 ps), so its worst input hold was
not read, and the table gives that of ``ctrl_clk``.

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
     - 832 ps
     - 10 ns
     - 12,098
     - 248.8 (target 300)
     - 30.0 (target 40)
   * - ``ctrl_clk``
     - 4.0 ns
     - 10 ns
     - 122
     - 94.2 (target 200)
     - 5.0 (target 30)

Insertion and skew are the project's own check of r30's final database
(``build/checks/layout_figures.rpt``), from the late arrivals at the slow
corner without the OCV derates, and count every sink behind the clock gates.
The ``clk`` sinks include the 19 SRAM clock pins and the 24 spare flops. The
``clk`` tree has five to seven levels and the ``ctrl_clk`` tree two or three.
No clock pin saw a slew above 33.8 ps at the typical corner (limit 60 ps).
The sign-off command, which counts the registers alone, measured the ``clk``
skew at 32.1 ps at SS.

Both trees run through integrated clock gates, 652 in all:

.. list-table:: Clock gates (r30)
   :header-rows: 1

   * - gates
     - cell
     - enabled by
   * - 630
     - ``ICGx4_ASAP7_75t_SL``
     - the load enable of a group of registers, inferred in synthesis
   * - 19
     - ``ICGx8DC_ASAP7_75t_SL``
     - the access of one SRAM clock pin, in the SRAM wrappers
   * - 3
     - ``ICGx1_ASAP7_75t_R``
     - a unit's activity (``u_gate_transform``, ``u_gate_filter``,
       ``u_gate_reference``)

Every gate is open while ``scan_en`` is high, on the gate's test enable, and
the SRAM and unit gates are also open while the core reset is asserted. The
gates are inside the block, and its timing models carry the insertion through
them, so the chip's tree still sees one clock pin for each clock.

The gating checks met with room in r30, as ``make gating-slack`` measured them
on the final layout with the sign-off run's extraction:

.. list-table:: Clock gating checks (r30)
   :header-rows: 1

   * - gates
     - setup at SS
     - hold at FF
   * - all 652
     - +93.7 ps (``u_tone_buffer.g_channel[0].u_channel.clockgate$_16``)
     - +39.0 ps (``u_reg_if.clockgate$_5``)
   * - the 19 SRAM gates
     - +153.3 ps (the history's)
     - +74.9 ps (bank 0 of tone channel 3)

``clk`` and ``ctrl_clk`` have no phase or frequency relation and may come from
unrelated sources. Both are used on their rising edge only. Every path between
them passes a four-phase handshake with two-flop synchronizers, or carries the
filter coefficient (``KCOEF``), which software changes only while
``CTRL.enable`` is 0. The constraints bound each such path at 832 ps, one
``clk`` period, and do not check its hold. The block is closed with 30 ps of
setup and 10 ps of hold uncertainty on both clocks, so jitter beyond that must
be covered at chip level.

``rst_n`` and ``ctrl_rst_n`` are active low and may be asserted at any time.
Each passes a synchronizer in its own clock domain (two flops with
asynchronous clear and two release flops), so the chip needs no release
timing. A reset clears the logic at the third edge of its clock after the
fall, and the logic leaves reset four edges after the rise. Every flop behind
the synchronizers resets synchronously, so the clock must run while its reset
is low and for four edges after it. A pulse that ends before the next edge is
still a full reset, because the synchronizer holds it for one more edge.
``ctrl_rst_n`` also reaches the core through a synchronizer in ``clk``
(``u_rst_handshake``), which clears the core's half of the register handshake
and holds the core's enable, so ``clk`` must run during a register reset
too.

Either reset can be used alone. What a core reset or a register reset does to
traffic in flight is given in *Wildebeest-MEAS interface*, sections "Register
port" and "Outcomes where requests meet".

Scan
====

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. The
scan pins stand where release 1.0 put them (section "South edge"), and the
stitch builds each chain to its own pair. It cuts the ``clk`` flops by x into
15 groups of equal size, one a chain, starts each chain at the flop of its
group nearest its ``scan_in`` and ends it at the one nearest its
``scan_out``. The flops between run north through the west half of the group
and back south through the east half. Once the clock tree stands, they are
put in order of the leaf buffer that clocks them, which spares the hold
buffers that a link between two leaves needs. In r45 the new order left
1,280 links between two leaves, where the stitch had left 8,033
(``build/cts/scan_order.rpt``). Chain 15 holds the 152 scan flops of
``ctrl_clk``, 32 more than in release 3.0 for ``KCOEF_SINR``. The stitch stage writes each chain's clock, length and end
flops into ``build/stitch/scan_chains.rpt``, which the pattern generator
needs, and the new order keeps all three. How far r45's chain ends lie from
their pins (``build/stitch/scan_ends.rpt``) was not read for these notes.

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
the data inverts at every flop. With an even number of inversions along a
chain ``scan_out`` gives the bit that went in, and with an odd number its
complement. The project's scan-shift check traced every chain of the r45
netlist, counting the flops and the inverters between them, and shifted
patterns through all 16 chains (12,235 flops in 1,030 cycles). Every chain
shifted as the stitch reported it. Chains 8 to 14 invert once from
``scan_in`` to ``scan_out``, and chains 0 to 7 and 15 do not.

.. list-table:: Scan chains (r45)
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
     - first flop
     - last flop
   * - 0
     - ``clk``
     - 806
     - 14.556
     - 17.676
     - ``u_fft_engine.partial_low[125]``
     - ``u_fft_engine.partial_low[123]``
   * - 1
     - ``clk``
     - 806
     - 26.028
     - 37.212
     - ``u_fft_engine.product_im[9]``
     - ``u_fft_engine.product_im[14]``
   * - 2
     - ``clk``
     - 806
     - 39.036
     - 51.852
     - ``u_fft_engine.product_im[52]``
     - ``u_fft_engine.product_im[65]``
   * - 3
     - ``clk``
     - 806
     - 59.340
     - 67.068
     - ``u_fft_engine.product_im[69]``
     - ``u_fft_engine.product_im[70]``
   * - 4
     - ``clk``
     - 806
     - 82.188
     - 83.340
     - ``u_fft_engine.pass_v_3[93]``
     - ``u_fft_engine.pass_v_3[95]``
   * - 5
     - ``clk``
     - 806
     - 87.516
     - 101.100
     - ``u_fft_engine.u_threshold.noise_sum[18]``
     - ``u_fft_engine.u_threshold.noise_sum[11]``
   * - 6
     - ``clk``
     - 806
     - 106.428
     - 126.108
     - ``u_fft_engine.u_threshold.gain_5[52]``
     - ``u_fft_engine.twiddle_index[7]``
   * - 7
     - ``clk``
     - 806
     - 125.532
     - 142.284
     - ``u_sequencer.access_wdata[19]``
     - ``u_sequencer.map_low_stage[1]``
   * - 8
     - ``clk``
     - 805
     - 142.860
     - 145.116
     - ``u_sequencer.access_wdata[5]``
     - ``u_sequencer.map_low_stage[5]``
   * - 9
     - ``clk``
     - 805
     - 155.004
     - 163.452
     - ``u_canceller.tap_data[3]``
     - ``u_canceller.tap_data[1]``
   * - 10
     - ``clk``
     - 805
     - 170.220
     - 171.516
     - ``u_sequencer.cross_rdata[20]``
     - ``u_sequencer.cross_rdata[21]``
   * - 11
     - ``clk``
     - 805
     - 180.828
     - 185.340
     - ``u_sequencer.leader_rsrp[6][15]``
     - ``u_sequencer.leader_rsrp[4][21]``
   * - 12
     - ``clk``
     - 805
     - 191.724
     - 193.164
     - ``u_sequencer.leader_rsrp[4][12]``
     - ``u_sequencer.leader_rsrp[4][9]``
   * - 13
     - ``clk``
     - 805
     - 197.052
     - 202.284
     - ``u_sequencer.leader_rsrp[6][6]``
     - ``u_sequencer.leader_rsrp[6][3]``
   * - 14
     - ``clk``
     - 805
     - 208.716
     - 212.364
     - ``u_sequencer.leader_rsrp[4][4]``
     - ``u_sequencer.leader_index[3][6]``
   * - 15
     - ``ctrl_clk``
     - 152
     - 143.436
     - 144.012
     - ``u_reg_if.rdata_hold[4]``
     - ``u_reg_if.rdata_hold[1]``

The first two flops of each of the three reset synchronizers (six flops with
asynchronous clear) are the only flops off the chains.

Spare cells
===========

The standard-cell field carries 24 groups of spare cells, so that a later fix
can be made in the metal layers alone. Release 1.1 had none and had to be an
ECO of the base layer. The groups stand on a grid of eight columns and three
rows over the field between the south core edge and the halo under the tone
row, which keeps them out of the tone row's channels and the strip above it.
Each group takes the free row span nearest its grid point. Where the point
falls on a macro the group moves aside, for example 14 um west for the one
beside the tap store. The pitch is about 27 um by 30 um. The spares stage
placed the groups again for release 3.0, and they came to the places of
releases 2.0 to 2.2, where no point of the field lies more than 25 um from a
group.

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
of that ECO.

.. list-table:: Cost of the spare cells (r30, final layout)
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 408 (360 gates, 24 flops, 24 ties)
   * - area
     - 50.4 um2
   * - share of the standard-cell area
     - 0.51% of 9,811.6 um2 (taps and fillers aside)
   * - ``clk`` scan chains
     - 805 flops each, 24 of them spare in all. Which chains hold them was
       not read for r30.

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

Release 3.0 uses none of the spares. The coefficient select that release 2.2
built from 18 spare gates is synthesized with the rest of the filter, and
every spare input is on its tie net again. The free spares near each unit,
with each group given to the unit that owns most cells within 15 um of it
(the share in parentheses), are:

.. list-table:: Free spare cells by unit in release 3.0 (r30, ``make spare-near-units``)
   :header-rows: 1

   * - unit
     - groups
     - flop
     - inv
     - buf
     - nand
     - nor
     - aoi
     - oai
     - ao
     - xor
     - tie
     - free
   * - ``u_fft_engine``
     - 0_0 (100%), 0_1 (100%), 0_2 (100%), 0_3 (92%), 1_0 (100%), 1_1 (100%), 1_2 (99%), 1_3 (99%), 1_4 (55%), 2_0 (100%), 2_1 (96%), 2_2 (67%)
     - 12
     - 24
     - 12
     - 36
     - 36
     - 24
     - 24
     - 12
     - 12
     - 12
     - 204
   * - ``u_sequencer``
     - 0_5 (76%), 0_6 (66%), 0_7 (57%)
     - 3
     - 6
     - 3
     - 9
     - 9
     - 6
     - 6
     - 3
     - 3
     - 3
     - 51
   * - ``u_tone_buffer``
     - 2_3 (48%), 2_4 (49%), 2_5 (77%)
     - 3
     - 6
     - 3
     - 9
     - 9
     - 6
     - 6
     - 3
     - 3
     - 3
     - 51
   * - ``u_l3_filter``
     - 0_4 (38%), 1_7 (49%)
     - 2
     - 4
     - 2
     - 6
     - 6
     - 4
     - 4
     - 2
     - 2
     - 2
     - 34
   * - ``u_seq_gen``
     - 1_6 (56%), 2_6 (37%)
     - 2
     - 4
     - 2
     - 6
     - 6
     - 4
     - 4
     - 2
     - 2
     - 2
     - 34
   * - ``u_canceller``
     - 1_5 (51%)
     - 1
     - 2
     - 1
     - 3
     - 3
     - 2
     - 2
     - 1
     - 1
     - 1
     - 17
   * - ``u_report_if``
     - 2_7 (59%)
     - 1
     - 2
     - 1
     - 3
     - 3
     - 2
     - 2
     - 1
     - 1
     - 1
     - 17

Every group holds its full set of 17 cells. Because the layout is new, two
groups now fall to other units than in release 2.2 (0_4 to ``u_l3_filter``
and 1_4 to ``u_fft_engine``), so the filter is near two groups, 0_4 and
1_7.

The spares stage writes what it placed into ``build/spares/spare_cells.rpt``.
``make spare-check`` holds the final DEF, the final netlist and the hand-off
netlist to that list (same cell, same place, FIXED), which are the netlists
that the equivalence check, LVS and the gate-level bench read. ``make
spare-cells`` runs the same check and writes ``views/spare_cells.csv`` with
each instance, cell and location of the final layout. With the ECO's list of
used spares (``SPARE_USES``) the check takes those as in use and fails on any
other spare that has left its tie net, and the list gains a ``use`` column.
Release 3.0 has no such list, so ``views/spare_cells.csv`` has no ``use``
column. In r30 the check found all 408 cells in place in the DEF and in both
netlists.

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

.. list-table:: Static IR drop (r30, estimate)
   :header-rows: 1

   * - rail
     - drop
     - worst place
   * - ``VDD``
     - 1.58% (11.1 mV)
     - working buffer, bank 2
   * - ``VSS``
     - 1.80% (12.6 mV)
     - working buffer, bank 0

The load is the cells' power on the workload test's activity at the typical
corner with ``clk`` at 832 ps, and the SRAMs' power. The activity comes from
the simulator run without cell delays, so glitch power is left out. For the
SRAMs the analysis takes what their Liberty views state and adds 3 mW for
each of the 11 single-port macros and 2 mW for each of the four 1R1W register
files of the working buffer, 41 mW in all. These macro figures are estimates. In r30 the block
came to 82.1 mW on the workload, 59.7 mW of it in the macros (release 2.2 at
1.0 ns in r27, 75.2 mW and 57.5 mW). The fixed 41 mW is most of what the
macros draw, because each SRAM clock pin runs only in the cycles that access
it.

The workload power is the sign-off command's figure: the testbench's workload
run on the routed netlist with its extracted parasitics, at the typical
corner with ``clk`` at its period. It includes 41 mW of fixed macro power
that the specification sets for IR analysis. ``make power-breakdown`` splits
a sign-off run's figure by unit and by kind of cell. The cells' part went
from 34.24 mW at 1.0 ns to 41.13 mW at 832 ps, which is the same energy per
cycle within 0.1%.

.. list-table:: Workload power by kind of cell (mW, estimates)
   :header-rows: 1

   * - kind
     - release 2.2 (r27)
     - release 3.0 (r30)
   * - tone banks and tap store, Liberty views
     - 2.12
     - 2.27
   * - working-buffer banks, Liberty views
     - 14.01
     - 16.04
   * - resource map and history, Liberty views
     - 0.33
     - 0.35
   * - fixed macro power
     - 41.00
     - 41.00
   * - scan flops
     - 7.72
     - 9.30
   * - clock tree buffers
     - 3.63
     - 5.17
   * - clock gates
     - 0.86
     - 0.93
   * - logic, buffers and inverters
     - 5.29
     - 6.75
   * - hold buffers
     - 0.28
     - 0.33
   * - total
     - 75.24
     - 82.13

.. list-table:: Workload power by unit, fixed macro power included (mW, estimates)
   :header-rows: 1

   * - unit
     - release 2.2 (r27)
     - release 3.0 (r30)
   * - transform (``u_fft_engine``), with the working buffer
     - 29.49
     - 33.25
   * - four tone channels with their tone banks
     - 29.21
     - 30.01
   * - sequencer, with the resource map
     - 3.42
     - 3.47
   * - canceller, with the tap store
     - 3.36
     - 3.41
   * - layer-3 filter, with the history
     - 3.37
     - 3.40
   * - top level: clock tree, hold and port buffers, spare cells
     - 4.94
     - 6.78
   * - tone buffer outside the channels
     - 0.52
     - 0.64
   * - tone ingress
     - 0.63
     - 0.76
   * - report interface
     - 0.04
     - 0.04
   * - descrambler, sequence generator, register port and resets
     - 0.29
     - 0.35
   * - total
     - 75.24
     - 82.13

Hand-off views
==============

``make views`` builds the hand-off views from the final database, one kind of
view a session, and each part can be built alone. The LEF and the two Liberty
models are committed in ``views/`` (``make views-commit`` copies new ones
there), while the others are built and not committed. The sign-off run
compares the committed files with a fresh build and fails if they differ. In
r45 the committed LEF equalled the fresh one and no entry of either Liberty
model differed. The LEF is still the same file as release 1.0's, and the
Liberty models are release 3.1.1's. The spare cell list, generated again from
release 3.1.1's layout, equals release 3.0's.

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
       ``flow/north_pins.csv`` and to the final DEF, and ``make lef-match``
       holds every pin and the outline to release 1.0's LEF.
   * - Liberty
     - ``make views-lib``
     - ``views/wildebeest_meas_SS.lib`` and ``_FF.lib``, committed
     - timing models of functional mode at the slow and fast corners, with
       ``clk`` at 832 ps, timed on the routed parasitics, with the clock
       insertion in their arcs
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
   * - spare cells
     - ``make spare-cells``
     - ``views/spare_cells.csv``, committed
     - each spare cell's instance, cell, location and orientation in the
       final layout (section "Spare cells")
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
the sign-off run takes at that corner (section "Timing at the ports"), and
every delay of that clock counts from it. The driving cells name no library,
so one file serves every corner, and ``set_units`` at the top makes a reader
that works in other units warn. ``make views-sdc`` times the slow corner once
with the project's constraints and once with the written ones. It fails if the worst slack of any path group, over the whole block or
on the paths from the inputs or to the outputs, moves by more than 1 ps, or if
the written file does not read back into itself.

``make sdc-check`` reads each SDC view in a session of its own with only the
kit's LEF and Liberty and ``wildebeest_meas.v``. It fails on any warning or
error of the reader (a name that matches nothing, an unknown command), on a
line that is not plain SDC (a ``source``, a procedure, a Tcl variable) and on
any finding of ``check_setup``, such as an unconstrained endpoint or a port
without a delay. The results of ``make views-sdc`` and ``make sdc-check`` on
r30's database were not read for these notes. The sign-off run's own checks
of the constraints passed in r30, with a delay on every input and output and
no endpoint unconstrained in either mode.

Note these limits of the Liberty models:

- ``write_timing_model`` leaves out path exceptions given with ``-to`` or
  ``-through``. Here that drops the 832 ps bounds between ``clk`` and
  ``ctrl_clk`` and the hold cuts between them, so a model may be tighter than
  the block.
- The 832 ps bound on the reset inputs is not in the models either. They
  give ``rst_n`` and ``ctrl_rst_n`` setup arcs to the clocks of their
  synchronizers (``rst_n`` at -201.9 ps to ``clk`` at SS), though both
  resets may change at any time (section "Clocks and resets"). A chip-level
  timer should treat the resets as asynchronous, as the block's constraints
  do.
- The platform has one set of RC rules, which serves both corners. The SS and
  FF SPEF therefore hold the same parasitics, and the two models differ only
  in their cells.
- The models are timed without the inputs' driving cell, because the one on
  each clock port would count into every arc. No model of shift mode is
  built.

Changes from release 3.1
========================

Release 3.1.1 replaces release 3.1 in place. It keeps every port, clock,
register, cycle count, the outline and the pins, and mends one fault. The
layout is new from synthesis on, with release 3.1's floorplan, constraints
and scripts and two new flow steps (*Wildebeest-MEAS specification*, section
"Changes from release 3.1"). Release 3.1 builds from commit fe3089d.

For software
------------

Software sees one change, the mend of a history read after a register reset
(*Wildebeest-MEAS interface*, section "Changes from release 3.1").

For the chip
------------

.. list-table:: What changes for the chip
   :header-rows: 1

   * - item
     - release 3.1
     - release 3.1.1
   * - clocks, outline, pins, LEF
     - ``clk`` 832 ps, ``ctrl_clk`` 4.0 ns, 222.75 x 148.50 um, 329 pins
     - Unchanged. ``views/wildebeest_meas.lef`` came out equal, and ``make
       lef-match`` finds every pin and the outline equal to release 1.0's.
   * - Liberty models
     - ``views/wildebeest_meas_SS.lib`` and ``_FF.lib`` at fe3089d
     - The same pins and arcs with new values (table below)
   * - scan
     - 16 chains, 12,235 flops, 1,030 shift cycles
     - The same counts, with a new order and new end flops in chains 0 to
       14 (section "Scan"), so patterns must be generated again from
       release 3.1.1's netlist and ``build/stitch/scan_chains.rpt``.
   * - spare cells
     - 408 in 24 groups, all free
     - The same 408 cells at the same places, all free
       (``views/spare_cells.csv`` came out unchanged).
   * - masks
     - release 3.1's
     - Every layer is new.
   * - workload power (estimate)
     - 81.24 mW (r37)
     - 81.42 mW (r45)
   * - static IR drop (estimate)
     - 1.79% on ``VSS`` and 1.58% on ``VDD`` (r37)
     - 1.80% on ``VSS`` and 1.58% on ``VDD`` (r45)

.. list-table:: Sign-off figures (estimates where an SRAM view is in the path)
   :header-rows: 1

   * - figure
     - release 3.1 (r37)
     - release 3.1.1 (r45)
   * - setup at SS, functional
     - +29.6 ps
     - +30.6 ps
   * - setup at SS, shift
     - +501.8 ps
     - +536.0 ps
   * - hold at FF
     - +12.0 ps
     - +11.9 ps
   * - ``clk`` insertion and skew, sign-off figure
     - 246.6 ps, 29.0 ps
     - 261.4 ps, 31.2 ps
   * - gating setup at SS and hold at FF
     - +91.6 ps and +26.8 ps
     - +104.8 ps and +27.1 ps
   * - workload power, of which the clock tree
     - 81.24 mW, 4.05 mW
     - 81.42 mW, 5.43 mW
   * - cell area
     - 9,693.5 um2
     - 9,729.2 um2
   * - cells synthesized and placed
     - 53,236 and 60,696
     - 54,059 and 61,158

The clock tree has one level more than release 3.1's, so the clock arrives
about 45 ps later at the registers at SS and 27 ps later at FF, and every
output leaves later by about as much. The port arcs of the new models against
release 3.1's (``make lib-arcs LIB_ARCS_BASE=fe3089d``, 20 ps of transition
and 10 fF, worst bit of a bus, in ps):

.. csv-table:: Port arcs of the Liberty models (ps)
   :header: port, arc, 3.1 SS, 3.1.1 SS, 3.1 FF, 3.1.1 FF

   ``clk``, "clock insertion, early", 188.6, 228.2, 121.0, 145.5
   ``clk``, "clock insertion, late", 240.3, 285.2, 154.6, 181.6
   ``ctrl_clk``, "clock insertion, early", 70.4, 67.8, 46.1, 44.0
   ``ctrl_clk``, "clock insertion, late", 89.9, 84.5, 56.4, 52.8
   ``ctrl_rst_n``, "setup", -56.0, -53.8, -35.4, -33.5
   ``reg_ack``, "clock to output, late", 288.0, 325.4, 156.8, 165.9
   ``reg_addr``, "hold", -7.4, 7.2, 11.6, 15.0
   ``reg_addr``, "setup", 209.9, 209.6, 84.3, 85.4
   ``reg_rdata``, "clock to output, late", 401.1, 423.3, 210.7, 213.4
   ``reg_req``, "hold", -6.1, -11.4, 5.1, 2.0
   ``reg_req``, "setup", 96.5, 102.1, 42.2, 47.0
   ``reg_wdata``, "hold", 1.7, 3.0, 14.6, 12.9
   ``reg_wdata``, "setup", 85.4, 85.5, 28.6, 30.5
   ``reg_we``, "hold", -5.7, 3.7, 12.6, 13.2
   ``reg_we``, "setup", 60.8, 47.2, 19.5, 14.3
   ``rpt_data``, "clock to output, late", 411.1, 445.7, 225.5, 255.2
   ``rpt_ready``, "hold", 89.9, 123.6, 83.5, 106.9
   ``rpt_ready``, "setup", 30.4, -8.7, -15.5, -44.6
   ``rpt_valid``, "clock to output, late", 412.7, 449.0, 230.4, 258.7
   ``rst_n``, "setup", -198.1, -220.6, -125.9, -142.0
   ``scan_in``, "hold", 110.5, 141.2, 81.4, 107.4
   ``scan_in``, "setup", 57.0, 83.7, 18.6, 30.8
   ``scan_out``, "clock to output, late", 427.5, 479.7, 238.3, 264.4
   ``tone_data``, "hold", 89.8, 115.2, 83.3, 99.2
   ``tone_data``, "setup", 37.0, 9.5, -20.4, -36.5
   ``tone_tag``, "hold", 149.7, 172.0, 93.6, 118.5
   ``tone_tag``, "setup", 73.3, 33.4, 0.9, -28.0
   ``tone_valid``, "hold", 150.7, 119.5, 93.7, 86.5
   ``tone_valid``, "setup", -71.7, -24.4, -53.2, -39.8

The ``rpt_ready`` setup requirement went from +30.4 to -8.7 ps at SS and the
report outputs leave about 35 ps later, because the report port registers are
clocked later. Every port still meets the budget of the constraints, which
the sign-off ``sdc`` and ``slack`` checks hold, and a chip that met release
3.1's models must be timed again against these.

Changes from release 3.0
========================

Release 3.1 replaces release 3.0 in place. It adds a second filter
coefficient per layer and a revision register, and keeps every port, clock,
cycle count, the outline and the pins. The layout is new from synthesis on,
with release 3.0's floorplan, clock tree settings, scripts and constraints.
Release 3.0 builds from commit ec0a1a2.

For software
------------

.. list-table:: Registers of release 3.1
   :header-rows: 1

   * - address
     - name
     - release 3.0
     - release 3.1
   * - ``0x002``
     - ``KCOEF``
     - filter code of layer j for RSRP and RS-SINR
     - RSRP filter code of layer j. A write also writes the same value into
       ``KCOEF_SINR``.
   * - ``0x003``
     - ``KCOEF_SINR``
     - undefined, reads 0
     - RS-SINR filter code of layer j, the code table of ``KCOEF``
   * - ``0x004``
     - ``REVISION``
     - undefined, reads 0
     - reads ``0x00000301``, writes are ignored

A driver of release 3.0 writes only ``KCOEF`` and runs unchanged, with
release 3.0's reports and history bit for bit, because each of its
``KCOEF`` writes sets both codes. The testbench shows this with the twelve
cases of release 3.0, which pass unchanged on release 3.1. A driver that
wants separate codes writes ``KCOEF`` with the ``filterCoefficientRSRP``
codes and then ``KCOEF_SINR`` with the ``filterCoefficientRS-SINR`` codes,
both while ``CTRL.enable`` is 0. A ``KCOEF`` write after a ``KCOEF_SINR``
write sets the SINR codes back to the RSRP codes.

``ID`` still reads ``0x4D454153`` on every release since 2.1. Software tells
release 3.1 from the earlier ones by ``REVISION``, which reads 0 on every
earlier release, because ``0x004`` was undefined there. A driver that finds
``REVISION`` at 0 must not rely on ``KCOEF_SINR``. On release 3.0 its write
is ignored and RS-SINR is filtered with the RSRP code (*Wildebeest-MEAS
interface*, section "Changes from release 3.0").

For the chip
------------

.. list-table:: What changes for the chip
   :header-rows: 1

   * - item
     - release 3.0
     - release 3.1
   * - clocks, outline, pins, LEF
     - ``clk`` 832 ps, ``ctrl_clk`` 4.0 ns, 222.75 x 148.50 um, 329 pins
     - Unchanged. ``views/wildebeest_meas.lef`` came out equal to release
       3.0's, and ``make lef-match`` finds every pin and the outline equal
       to release 1.0's.
   * - Liberty models
     - ``views/wildebeest_meas_SS.lib`` and ``_FF.lib`` at ec0a1a2
     - The same pins and arcs with new values (table below)
   * - scan
     - 16 chains, 12,195 flops, 1,029 shift cycles, chain 15 with 120
       ``ctrl_clk`` flops
     - 16 chains, 12,235 flops, 1,030 shift cycles. Chain 15 holds 152
       ``ctrl_clk`` flops, the 32 of ``KCOEF_SINR`` among them, chains 0
       to 7 hold 806 flops and chains 8 to 14 805. Every chain has a new
       order and new end flops (section "Scan"), so patterns must be
       generated again from release 3.1's netlist and
       ``build/stitch/scan_chains.rpt``.
   * - spare cells
     - 408 in 24 groups, all free
     - The same 408 cells at the same places, all free.
       ``views/spare_cells.csv`` was generated again from release 3.1's
       layout and came out unchanged.
   * - masks
     - release 3.0's
     - Every layer is new.
   * - workload power (estimate)
     - 82.13 mW (r33)
     - 81.24 mW (r37)
   * - static IR drop (estimate)
     - 1.80% on ``VSS`` and 1.58% on ``VDD`` (r33)
     - 1.79% on ``VSS`` and 1.58% on ``VDD`` (r37)

.. list-table:: Sign-off figures (estimates where an SRAM view is in the path)
   :header-rows: 1

   * - figure
     - release 3.0 (r33)
     - release 3.1 (r37)
   * - setup at SS, functional
     - +34.4 ps
     - +29.6 ps
   * - setup at SS, shift
     - +542.6 ps
     - +501.8 ps
   * - hold at FF
     - +11.5 ps
     - +12.0 ps
   * - ``clk`` insertion and skew, sign-off figure
     - 226.0 ps, 32.1 ps
     - 246.6 ps, 29.0 ps
   * - gating setup at SS and hold at FF
     - +93.7 ps and +39.0 ps
     - +91.6 ps and +26.8 ps
   * - workload power, of which the clock tree buffers
     - 82.13 mW, 5.17 mW
     - 81.24 mW, 4.05 mW
   * - cell area
     - 9,811.6 um2
     - 9,693.5 um2
   * - cells synthesized and placed
     - 53,888 and 62,331
     - 53,236 and 60,696

Power falls by 0.9 mW, almost all in the clock tree. Its builder made 449
buffers on ``clk`` where release 3.0 had 1,037, with leaf buffers of up to
40 sinks instead of 21 and one more level, so the insertion rose by about
20 ps and the tree's power fell by 1.1 mW. The gating hold at FF of
+26.8 ps is at a clock gate of ``reg_if`` on ``ctrl_clk``, two of which are
new for ``KCOEF_SINR``.

The port arcs of the new models against release 3.0's
(``make lib-arcs LIB_ARCS_BASE=ec0a1a2``, 20 ps of transition and 10 fF,
worst bit of a bus, in ps):

.. csv-table:: Port arcs of the Liberty models (ps)
   :header: port, arc, 3.0 SS, 3.1 SS, 3.0 FF, 3.1 FF

   ``clk``, "clock insertion, early", 190.7, 188.6, 119.2, 121.0
   ``clk``, "clock insertion, late", 242.2, 240.3, 158.2, 154.6
   ``ctrl_clk``, "clock insertion, early", 68.8, 70.4, 44.9, 46.1
   ``ctrl_clk``, "clock insertion, late", 83.6, 89.9, 52.2, 56.4
   ``ctrl_rst_n``, "setup", -51.8, -56.0, -33.5, -35.4
   ``reg_ack``, "clock to output, late", 289.2, 288.0, 148.5, 156.8
   ``reg_addr``, "hold", -11.9, -7.4, 9.3, 11.6
   ``reg_addr``, "setup", 206.9, 209.9, 84.4, 84.3
   ``reg_rdata``, "clock to output, late", 391.0, 401.1, 199.1, 210.7
   ``reg_req``, "hold", -37.2, -6.1, -10.9, 5.1
   ``reg_req``, "setup", 134.2, 96.5, 60.1, 42.2
   ``reg_wdata``, "hold", -3.3, 1.7, 11.2, 14.6
   ``reg_wdata``, "setup", 81.6, 85.4, 30.6, 28.6
   ``reg_we``, "hold", -12.7, -5.7, 9.0, 12.6
   ``reg_we``, "setup", 67.5, 60.8, 22.7, 19.5
   ``rpt_data``, "clock to output, late", 416.6, 411.1, 231.7, 225.5
   ``rpt_ready``, "hold", 86.9, 89.9, 80.6, 83.5
   ``rpt_ready``, "setup", 18.8, 30.4, -24.1, -15.5
   ``rpt_valid``, "clock to output, late", 412.8, 412.7, 232.4, 230.4
   ``rst_n``, "setup", -201.9, -198.1, -126.4, -125.9
   ``scan_in``, "hold", 106.5, 110.5, 85.1, 81.4
   ``scan_in``, "setup", 61.8, 57.0, 21.0, 18.6
   ``scan_out``, "clock to output, late", 439.6, 427.5, 238.7, 238.3
   ``tone_data``, "hold", 113.3, 89.8, 93.9, 83.3
   ``tone_data``, "setup", -7.5, 37.0, -36.6, -20.4
   ``tone_tag``, "hold", 167.8, 149.7, 103.6, 93.6
   ``tone_tag``, "setup", 9.6, 73.3, -19.8, 0.9
   ``tone_valid``, "hold", 84.3, 150.7, 61.8, 93.7
   ``tone_valid``, "setup", -10.9, -71.7, -17.8, -53.2

The tone inputs moved most. Their port registers are the same, but the
placement and the repair gave them other buffers. In release 3.0
``tone_valid`` passed two inverters on its way to ``u_tone_ingress`` (about
100 ps at SS), and in release 3.1 one buffer (37 ps), while the register's
clock came about 20 ps later. Its setup requirement at SS fell by 61 ps and
its hold requirement rose by 66 ps. Every port still meets the budget of
the constraints, which the sign-off ``sdc`` and ``slack`` checks hold, and
a front end that met release 3.0's models must be timed again against
these.

Changes from release 2.2
========================

Release 3.0 replaces release 2.2 in place and runs ``clk`` at 832 ps
(1.2 GHz) instead of 1.0 ns. Its function at the ports, every cycle count,
the outline and the pins are those of release 2.2, and so is the RTL, in
which the coefficient select that release 2.2 made from spare cells is now
synthesized with the rest of the filter. The layout is new from synthesis on,
the late branches of the clock tree get a larger buffer at the leaf, and the
routed hold repair keeps 10 ps of margin instead of 5 ps (*Wildebeest-MEAS
specification*, sections "Speed grade", "Clock tree" and "Changes from
release 2.2"). ``ctrl_clk`` stays at 4.0 ns. A resource still takes 576
``clk`` cycles, which is now 479 ns. Release 2.2 builds from commit 2017388,
which holds its Liberty models as ``views/eco2/wildebeest_meas_SS.lib`` and
``_FF.lib``.

The chip's floorplan, routing and supply connections stay as they are. The
chip's ``clk`` must now meet 1.2 GHz at the block's pin, with the block's
insertion behind the pin as a sink of the chip's tree (section "Timing at
the ports"). The block is closed with 30 ps of setup and 10 ps of hold
uncertainty on both clocks, as before, and jitter beyond that must be covered
at chip level.

.. list-table:: What changes for the chip
   :header-rows: 1

   * - item
     - release 2.2
     - release 3.0
   * - ``clk`` period
     - 1.0 ns
     - 832 ps. The models put the insertion at 242.2 ps late and 190.7 ps
       early at SS.
   * - ``ctrl_clk`` period
     - 4.0 ns
     - Unchanged.
   * - LEF
     - ``views/wildebeest_meas.lef``
     - Unchanged, and ``make lef-match`` finds its 329 pins and the outline
       equal to release 1.0's, pin for pin.
   * - Liberty models
     - ``views/eco2/wildebeest_meas_SS.lib`` and ``_FF.lib`` at commit
       2017388
     - ``views/wildebeest_meas_SS.lib`` and ``_FF.lib``, built from release
       3.0's layout. The same pins and arcs with new values (table below).
   * - masks
     - release 2.1's base layers with the M2 to M7 and V1 to V6 of release
       2.2
     - Every layer is new.
   * - scan
     - 16 chains, 12,195 flops, 1,029 shift cycles
     - The same chains, lengths, pins and shift cycles, with a new order
       along the new clock tree and new end flops (section "Scan").
       Patterns must be generated again from release 3.0's netlist and
       ``build/stitch/scan_chains.rpt``.
   * - spare cells
     - 18 gates in use
     - All 408 free, at the places of release 2.2. ``views/spare_cells.csv``
       is generated again from release 3.0's layout, without the ``use``
       column (section "Spare cells").
   * - workload power (estimate)
     - 75.2 mW at 1.0 ns (r27)
     - 82.1 mW at 832 ps (r30). The fixed 41 mW of macro power is unchanged.
   * - static IR drop (estimate)
     - 1.65% on ``VSS`` (r27)
     - 1.80% on ``VSS`` and 1.58% on ``VDD`` (r30)

.. list-table:: Sign-off figures (estimates where an SRAM view is in the path)
   :header-rows: 1

   * - figure
     - release 2.2 (r27)
     - release 3.0 (r30)
   * - setup at SS, functional
     - +40.2 ps
     - +34.4 ps, from working-buffer bank 1 (estimate)
   * - hold at FF, functional
     - +7.4 ps
     - +11.5 ps
   * - ``clk`` insertion and skew, sign-off figure
     - 230.2 ps, 39.5 ps
     - 226.0 ps, 32.1 ps
   * - gating setup at SS and hold at FF
     - +70.6 ps and +40.3 ps (r23)
     - +93.7 ps and +39.0 ps
   * - workload power
     - 75.24 mW
     - 82.13 mW
   * - static IR drop, ``VSS``
     - 1.65%
     - 1.80%

The table below gives the port arcs that moved most, from the committed
models of both releases. ``make lib-arcs LIB_ARCS_BASE=2017388
LIB_ARCS_BASE_DIR=views/eco2`` prints these and the other arcs, read as
before at 20 ps of transition on the clock and data pins and a 10 fF load,
for the worst bit of a bus. Setup and hold are the requirements at the
block's pins, and the clock-to-output times include the clock insertion.

.. list-table:: Port arcs of the Liberty models (ps)
   :header-rows: 1

   * - port
     - arc
     - 2.2 SS
     - 3.0 SS
     - 2.2 FF
     - 3.0 FF
   * - ``clk``
     - clock insertion, late
     - 234.2
     - 242.2
     - 150.1
     - 158.2
   * - ``clk``
     - clock insertion, early
     - 175.5
     - 190.7
     - 109.5
     - 119.2
   * - ``tone_data``
     - setup
     - 76.1
     - -7.5
     - -0.2
     - -36.6
   * - ``tone_data``
     - hold
     - 65.6
     - 113.3
     - 67.4
     - 93.9
   * - ``tone_tag``
     - setup
     - 63.3
     - 9.6
     - 6.5
     - -19.8
   * - ``tone_tag``
     - hold
     - 116.0
     - 167.8
     - 81.9
     - 103.6
   * - ``tone_valid``
     - setup
     - 19.3
     - -10.9
     - -9.9
     - -17.8
   * - ``tone_valid``
     - hold
     - 62.6
     - 84.3
     - 57.5
     - 61.8
   * - ``rpt_ready``
     - setup
     - 39.5
     - 18.8
     - -5.5
     - -24.1
   * - ``rpt_ready``
     - hold
     - 61.7
     - 86.9
     - 64.8
     - 80.6
   * - ``reg_ack``
     - clock to output, late
     - 316.7
     - 289.2
     - 162.8
     - 148.5
   * - ``reg_rdata``
     - clock to output, late
     - 411.1
     - 391.0
     - 208.4
     - 199.1
   * - ``reg_addr``
     - hold
     - 6.9
     - -11.9
     - 16.6
     - 9.3
   * - ``reg_wdata``
     - hold
     - 9.8
     - -3.3
     - 17.9
     - 11.2
   * - ``rst_n``
     - setup
     - -175.4
     - -201.9
     - -109.9
     - -126.4

The tone inputs moved most. At SS they need 30 to 84 ps less setup and 22 to
52 ps more hold than before, counted from the edge at the block's ``clk``
pin, so the front end's launch must hold ``tone_tag`` for 167.8 ps and
``tone_data`` for 113.3 ps after that edge (103.6 ps and 93.9 ps at FF). The
block's own constraints, which count from the mean arrival with a minimum
delay of 0, met hold at every input in r30, so a front end clocked with the
block's insertion keeps it. ``rpt_ready`` moved the same way, by 21 to
25 ps.
The register port needs less hold than before, at most 11.2 ps at FF
(``reg_wdata``) against 17.9 ps, and ``reg_ack`` and ``reg_rdata`` come out
20 to 28 ps earlier at SS.

Section "Power" gives the workload power by kind of cell and by unit beside
release 2.2's. Without the fixed 41 mW, release 3.0 draws 41.1 mW against 34.2
mW. That is the same energy per ``clk`` cycle as release 2.2 (34.2 pJ) at a
clock 1.2 times faster. Per cycle, the clock tree takes more (1,059 buffers
against 825) and the SRAM views less. The total lies within the 86 mW goal of
the specification (section "Speed grade"). The static drop rose by 1.1 mV on
``VSS`` to 12.6 mV at working-buffer bank 0, inside the block's 2%, so the
chip's own drop down to the M9 pins has 0.15% of the supply less room than
with release 2.2 (section "Power").

Release 3.0 is signed off. Sign-off run r33, from a clean checkout, passed
every check in both modes at SS and FF, with nothing pending, and the
release bars passed in r34. The first sign-off run, r30, had left the
testbench's capture run open, because the testbench planned its ``CAPTURE``
writes by a four-to-one ratio of the clocks that holds only at 1.0 ns. The
testbench now takes that ratio from both periods (*Design review*, finding
R69), with no change to the block.

Changes from release 2.1
========================

Release 2.2 replaced release 2.1 in place as a metal-only ECO. Every cell
of release 2.1 kept its master, place and orientation, fill and taps
included, and only the wiring on M2 to M7 and the vias V1 to V6 changed
(``views/eco2/mask_changes.txt`` at commit 2017388, from a layer-by-layer XOR
of the two GDS files). Its function at the ports and every cycle count are
release 2.1's, but for ``KCOEF`` codes 12 and 14 (*Wildebeest-MEAS
interface*, section "Changes from release 2.1"). Release 2.2 builds from
commit 2017388 and release 2.1 from commit b5b4434. The figures of release
2.2 come from its sign-off run r27 (run record r26).

.. list-table:: What changes for the chip
   :header-rows: 1

   * - item
     - release 2.1
     - release 2.2
   * - LEF
     - ``views/wildebeest_meas.lef``
     - The same file, equal to a fresh build of release 2.2.
   * - Liberty models
     - ``views/wildebeest_meas_SS.lib`` and ``_FF.lib`` at commit b5b4434
     - ``views/eco2/wildebeest_meas_SS.lib`` and ``_FF.lib`` at commit
       2017388. The port arcs move by 0.1 ps at most (at that commit,
       ``make lib-arcs LIB_ARCS_VIEWS=views/eco2 LIB_ARCS_BASE=b5b4434``,
       ``scan_out`` and ``tone_valid``).
   * - masks
     - release 2.1's
     - M2 to M7 and V1 to V6. The base layers, M1, V7, M8, M9 and the pins
       are unchanged.
   * - scan
     - 16 chains, 12,195 flops, 1,029 shift cycles
     - Unchanged. Patterns of release 2.1 that capture the filter's
       accumulator with code 12 or 14 in ``KCOEF`` expect other values, so
       the patterns were generated again from release 2.2's netlist.
   * - spare cells
     - 408 free
     - 18 gates in use, in groups 0_5, 0_6, 1_5 and 1_6 around the filter's
       coefficient select (5 ``INVx2``, 4 ``NAND2x1``, 5 ``NOR2x1``, 2
       ``OAI22x1`` and 2 ``AO22x1``), marked with their use in
       ``views/spare_cells.csv`` at commit 2017388

.. list-table:: Sign-off figures (r27, estimates where an SRAM view is in the path)
   :header-rows: 1

   * - figure
     - release 2.1 (r23)
     - release 2.2 (r27)
   * - setup at SS, func
     - +40.2 ps
     - +40.2 ps
   * - hold at FF, func
     - +7.4 ps
     - +7.4 ps
   * - ``clk`` insertion and skew, sign-off figure
     - 230.2 ps, 39.5 ps
     - 230.2 ps, 39.5 ps
   * - workload power
     - 75.238 mW
     - 75.239 mW
   * - static IR drop
     - 1.65%
     - 1.65%

The patch added delay only on the filter's coefficient path, which kept
176 ps of setup at SS and 108 ps of hold at FF, so the worst paths of
release 2.2 were release 2.1's.

Changes from release 2.0
========================

Release 2.1 replaced release 2.0 in place. It is a new layout for power and
area, at the same outline, pins and spare cells, and its function at the
ports and every cycle count are release 2.0's (*Wildebeest-MEAS
specification*, section "Changes from release 2.0"). The chip's floorplan,
routing and supply connections stayed as they were. The timing models, the
scan patterns and the power figures changed. Release 2.0 builds from commit
eea6eae, and the figures of release 2.1 come from its sign-off run r23.

.. list-table:: What changes for the chip
   :header-rows: 1

   * - item
     - release 2.0
     - release 2.1
   * - LEF
     - release 1.0's
     - Unchanged, and ``make lef-match`` finds its 329 pins and the outline
       equal to release 1.0's.
   * - Liberty models
     - as built from release 2.0's layout
     - The same pins and arcs with new values (table below).
   * - clock gates
     - three unit gates
     - 652 integrated clock gates (section "Clocks and resets"), each open
       while ``scan_en`` is high. The pattern generator must model them as
       clock gates with ``scan_en`` on their test enable.
   * - scan chains
     - 805 flops on each ``clk`` chain and 120 on ``ctrl_clk``, the same
       pins
     - The same lengths, pins and spare flops, with a new order along the
       clock tree (section "Scan"), new end flops and new inversion counts.
       Patterns must be generated again from
       ``build/stitch/scan_chains.rpt``.
   * - spare cells
     - 24 groups of 17 cells
     - Unchanged, at the same places. ``views/spare_cells.csv`` is the same
       file.
   * - workload power (estimate)
     - 111.1 mW, 86.2 mW of it in the macros
     - 75.2 mW, 57.5 mW of it in the macros (r23)
   * - static IR drop (estimate)
     - 1.72% on ``VSS``, 1.51% on ``VDD``
     - 1.65% on ``VSS``, 1.44% on ``VDD`` (r23)

The table below gives the port arcs that moved most, from the committed
models of both releases. At commit 2017388, where ``views/`` still holds
release 2.1's models, ``make lib-arcs LIB_ARCS_BASE=eea6eae`` prints these
and the other arcs. It reads every arc at 20 ps of transition on the clock
and data pins and a 10 fF load, for the worst bit of a bus. Setup and hold
are the requirements at the block's pins, and the clock-to-output times
include the clock insertion.

.. list-table:: Port arcs of the Liberty models (ps)
   :header-rows: 1

   * - port
     - arc
     - 2.0 SS
     - 2.1 SS
     - 2.0 FF
     - 2.1 FF
   * - ``clk``
     - clock insertion, late
     - 206.1
     - 234.2
     - 134.4
     - 150.1
   * - ``clk``
     - clock insertion, early
     - 166.5
     - 175.5
     - 105.2
     - 109.5
   * - ``ctrl_clk``
     - clock insertion, late
     - 48.3
     - 83.6
     - 32.7
     - 52.9
   * - ``reg_rdata``
     - clock to output, late
     - 366.5
     - 411.1
     - 182.3
     - 208.4
   * - ``reg_ack``
     - clock to output, late
     - 359.6
     - 316.7
     - 176.7
     - 162.8
   * - ``reg_req``
     - setup
     - 328.4
     - 138.4
     - 158.3
     - 62.1
   * - ``reg_wdata``
     - setup
     - 138.0
     - 77.3
     - 60.7
     - 28.1
   * - ``reg_we``
     - setup
     - 130.2
     - 64.0
     - 56.3
     - 22.0
   * - ``reg_wdata``
     - hold
     - -28.2
     - 9.8
     - -5.5
     - 17.9
   * - ``reg_addr``
     - hold
     - -50.1
     - 6.9
     - -15.8
     - 16.6
   * - ``reg_we``
     - hold
     - -51.2
     - -2.7
     - -16.5
     - 11.7
   * - ``rpt_data``
     - clock to output, late
     - 505.7
     - 431.4
     - 263.0
     - 233.7
   * - ``tone_valid``
     - setup
     - -24.8
     - 19.3
     - -27.8
     - -9.9
   * - ``tone_valid``
     - hold
     - 104.9
     - 62.5
     - 69.0
     - 57.5
   * - ``tone_data``
     - setup
     - 39.3
     - 76.1
     - -10.3
     - -0.2
   * - ``tone_data``
     - hold
     - 86.3
     - 65.6
     - 75.0
     - 67.4
   * - ``scan_in``
     - hold
     - 66.8
     - 100.1
     - 61.5
     - 75.1

Most of the change comes from the clock insertion. The ``clk`` tree is about
28 ps longer at SS because a register now sits behind a clock gate, and the
``ctrl_clk`` tree about 35 ps longer for the same reason. A later clock
lowers the setup that an input needs and raises its hold, so the register
port's inputs, which needed no hold at all in release 2.0, needed up to
17.9 ps of hold at FF in release 2.1 (``reg_wdata``), counted from the edge
at the block's ``ctrl_clk`` pin. The block's own constraints, which count
from the mean arrival, met hold at the port with +12.4 ps at FF in r23
(``reg_wdata[10]``). The tone inputs needed less hold than before, by 7 to
42 ps at SS, and ``reg_ack`` came out 43 ps earlier at SS. The arcs of
release 3.0 are in section "Changes from release 2.2".

Changes from release 1.1
========================

Release 2.0 replaced release 1.1 in place. It is a new layout of new RTL at
the same outline and pins, so the chip's floorplan, routing and supply
connections stayed as they were. The timing models, the scan patterns and
the software's handling of a register reset changed. What changes inside the
engine is in *Wildebeest-MEAS specification*, section "Changes from release
1.1". Release 1.1 builds from commit 3277f7a, which holds its Liberty models
as ``views/eco1/wildebeest_meas_SS.lib`` and ``_FF.lib``.

.. list-table:: What changes for the chip
   :header-rows: 1

   * - item
     - release 1.1
     - release 2.0
   * - LEF
     - release 1.0's
     - Unchanged. ``views/wildebeest_meas.lef`` is the same file as
       ``views/wildebeest_meas_1.0.lef``, and ``make lef-match`` finds its
       329 pins (327 signal pins and the two supply nets), their layers and
       shapes, and the outline equal to release 1.0's.
   * - Liberty models
     - as built from release 1.1's layout
     - The same pins and arcs with new values (table below).
   * - ``clk`` scan chains
     - 729 to 733 flops, 957 shift cycles (run record r13)
     - 805 flops each, 1,029 shift cycles, new end flops and an odd number
       of inversions on every chain. Patterns must be generated again from
       ``build/stitch/scan_chains.rpt``.
   * - ``ctrl_clk`` scan chain
     - 120 flops
     - 120 flops with new end flops
   * - spare cells
     - none
     - 24 groups of 17 cells (section "Spare cells"), listed in
       ``views/spare_cells.csv``
   * - register port in a register reset
     - An acknowledge raised at the first ``ctrl_clk`` edge after
       ``ctrl_rst_n`` fell (F1) could still complete its access.
     - No acknowledge raised at F1 or later reaches the port until the reset
       has ended. ``reg_ack`` and ``reg_rdata`` are 0 from F1, and R5 is the
       first edge that samples ``reg_req`` again.
   * - ``KCOEF`` in a register reset
     - Software had to clear ``CTRL.enable`` before a deliberate reset,
       because an occasion that started just after ``KCOEF`` cleared could
       take a wrong coefficient.
     - From the second ``clk`` edge after the fall the core opens and starts
       no occasion until it has seen ``CTRL.enable`` cleared by the reset and
       software has set it again. Software writes ``KCOEF`` before it sets the
       enable, and changes ``KCOEF`` only while the enable is 0.

The register port's edges F1 to R5 and the rule for an access caught by the
reset are in *Wildebeest-MEAS interface*, section "Register port". An access
that is not acknowledged by F1 must be issued again after the reset.

The table below gives the port arcs that moved most, from the committed
models of both releases. Each value is read at 20 ps of transition on the
clock and data pins and a 10 fF load, for the worst bit of a bus. Setup and
hold are the requirements at the block's pins, and the clock-to-output times
include the clock insertion.

.. list-table:: Port arcs of the Liberty models (ps)
   :header-rows: 1

   * - port
     - arc
     - 1.1 SS
     - 2.0 SS
     - 1.1 FF
     - 2.0 FF
   * - ``reg_ack``
     - clock to output, late
     - 219.0
     - 359.6
     - 108.5
     - 176.7
   * - ``reg_rdata``
     - clock to output, late
     - 228.7
     - 366.5
     - 113.4
     - 182.3
   * - ``reg_we``
     - setup
     - 69.0
     - 130.2
     - 29.1
     - 56.3
   * - ``reg_req``
     - setup
     - 299.6
     - 328.4
     - 143.3
     - 158.3
   * - ``reg_wdata``
     - setup
     - 114.7
     - 138.0
     - 50.1
     - 60.7
   * - ``rpt_ready``
     - setup
     - 5.8
     - 36.8
     - -24.1
     - -7.0
   * - ``tone_valid``
     - hold
     - 51.0
     - 104.9
     - 45.6
     - 69.0
   * - ``tone_tag``
     - hold
     - 90.5
     - 122.5
     - 67.5
     - 79.7
   * - ``tone_data``
     - hold
     - 52.3
     - 86.3
     - 59.4
     - 75.0
   * - ``rpt_data``
     - clock to output, late
     - 520.1
     - 505.7
     - 268.0
     - 263.0
   * - ``clk``
     - clock insertion, late
     - 201.6
     - 206.1
     - 132.8
     - 134.4

The register port's outputs come about 140 ps later at SS because of the
reset mask (section "Timing at the ports"). Their fastest bits move by less
than 10 ps, and the port's 2.0 ns budget still holds, with +1.64 ns of setup
slack at SS on ``reg_rdata[5]`` in r16. The tone inputs need 32 to 54 ps more
hold at SS than before, which the front end's launch must cover. The port
registers of ``tone_tag`` sit near the sequencer in the main field, and the
input capacitance of its pins rises to at most 20.0 fF (16.8 fF in release
1.1).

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
  the SRAM inputs. In r30 the worst setup path at SS starts at
  working-buffer bank 1 (+34.4 ps), and so the block's worst setup figure is
  itself an estimate. The worst hold path at FF runs between two flops.
- the SRAM power, and with it the block's power (82.1 mW) and the IR drop
  (1.80%) of r30.
- DRC and LVS at the SRAMs, which were taken as black boxes.

No port path touches an SRAM, so the arcs of the block's Liberty models do not
rest on these views.
