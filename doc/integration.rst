=================================
Wildebeest-MEAS integration notes
=================================

Wildebeest-MEAS is a flat hard block in ASAP7, planned at 223.56 x 149.04 um
and laid out today at 267.30 x 178.20 um until the planned outline routes
(the outline is fixed at RTL freeze), with a 1.0 GHz core clock and a 250 MHz
register clock. It abuts the front-end FFT on its north edge and takes the
register port and test pins on its south edge. The block uses every layer up
to M9 (signals on M1 to M7, power on M8 and M9), so nothing of the chip can be
routed over it.

What the ports do and how the registers behave is in *Wildebeest-MEAS
interface*. The floorplan, clock trees and bus plan are in *Wildebeest-MEAS
specification*, sections "Floorplan", "Clock tree" and "Bus plan".

Ports
=====

All signal pins are on M5, on the north and south edges only.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - clock
   * - tone input
     - ``tone_valid``, ``tone_data[127:0]``, ``tone_tag[15:0]``
     - north, from the west end
     - ``clk``
   * - reports
     - ``rpt_valid``, ``rpt_data[63:0]`` out, ``rpt_ready`` in
     - north, ending at the east end
     - ``clk``
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]`` in,
       ``reg_ack``, ``reg_rdata[31:0]`` out
     - south, middle
     - ``ctrl_clk``
   * - clocks and resets
     - ``clk``, ``rst_n``, ``ctrl_clk``, ``ctrl_rst_n``
     - south, middle, under the working buffer
     -
   * - scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - ``clk`` (chains 0 to 14), ``ctrl_clk`` (chain 15)

North pin order
---------------

The north pins follow the front end's bit order, which we hold fixed. From
west to east they are ``tone_valid``, ``tone_tag[0]`` to ``tone_tag[15]``,
then ``tone_data`` interleaved by lane (``tone_data[32*lane + b]`` for lanes 0
to 3, then the next bit ``b``, for ``b`` = 0 to 31), then a gap, then
``rpt_valid``, ``rpt_ready`` and ``rpt_data[0]`` to ``rpt_data[63]``.

The order is kept as a table, ``flow/north_pins.csv`` (position, group and
pin), written by ``scripts/north_pins.py``. The floorplan reads it, and the
floorplan check fails on a layout whose north pins depart from it. A change of order
must come from the front end and is made in the script.

The pins sit on a pitch of 0.576 um. At the provisional outline the tone group
runs from x = 3.168 um to 86.112 um and the report group from 175.392 um to
212.832 um. The LEF gives the final positions.

Timing at the ports
===================

Every output is driven by a register beside its pin, through one buffer. The
tone inputs go straight into the port register, while ``rpt_ready`` and the
register port's inputs pass a few gates of control and address decode before
their first registers. No port path passes through an SRAM. The budgets
count from the mean clock arrival at the block's registers, not from the clock
pin, and the block's Liberty model carries the insertion delay from the clock
pins to those registers. The port registers are held within 30 ps of that
mean.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min (ns)
     - output delay, max and min (ns)
   * - ``tone_*``
     - ``clk``
     - 0.40, 0
     -
   * - ``rpt_ready``
     - ``clk``
     - 0.45, 0
     -
   * - ``rpt_valid``, ``rpt_data``
     - ``clk``
     -
     - 0.45, 0
   * - ``reg_*``
     - ``ctrl_clk``
     - 2.0, 0
     - 2.0, 0
   * - ``scan_in[14:0]``, ``scan_out[14:0]`` in functional mode
     - ``clk``
     - 0.50, 0
     - 0.50, 0
   * - ``scan_in[15]``, ``scan_out[15]`` in functional mode
     - ``ctrl_clk``
     - 2.0, 0
     - 2.0, 0

Every input is timed as driven by a ``BUFx2_ASAP7_75t_L`` and every output
into 10 fF. The neighbours' delays above are theirs to meet. The bus plan
leaves the block at least 171 ps of slack in every port stage at the slow
corner (planning figure), and the signed-off slacks come with the hand-off.

Clocks and resets
=================

``clk`` runs at 1.0 GHz and ``ctrl_clk`` at 250 MHz, with no phase relation
between them. Both are used on their rising edge only. The block is closed
with 30 ps of setup and 10 ps of hold uncertainty on both clocks, so jitter
beyond that must be covered at chip level. Clock insertion is at most 300 ps
for ``clk`` and 200 ps for ``ctrl_clk`` at the slow corner.

``rst_n`` and ``ctrl_rst_n`` are active low and may be asserted at any time.
Each is released inside the block through a synchronizer in its own clock
domain, so the chip needs no release timing. Every flop behind the
synchronizers resets synchronously, so the clock must run while its reset is
low. Hold each reset low for at least three edges of its clock, two to pass
the synchronizer and one to clear. ``ctrl_rst_n`` also clears the core's half
of the register handshake through a synchronizer in ``clk``, so ``clk`` must
run during a register reset too. The core leaves reset four ``clk`` edges
after ``rst_n`` rises.

While the core is in reset, ``tone_valid`` is ignored and ``rpt_valid`` is
low. While ``ctrl_rst_n`` is low the register port takes no new access, with
the edges at either end given in *Wildebeest-MEAS interface*, section
"Register port".

Scan
====

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains
0 to 14 run on ``clk`` and are balanced to one flop. Chain 15 holds the
``ctrl_clk`` flops of the register file. Shift runs at 100 MHz on both clocks
with ``scan_en`` at 1, which also opens every clock gate. ``scan_en`` must be
0 in functional mode, where it is timed as a constant.

The ASAP7 scan flop has only an inverted output, so the data inverts at every
stage of a chain. The stitch stage writes each chain's clock, length and end
flops into its report (``scan_chains.rpt``), which the pattern generator
needs. The reset synchronizers are the only flops off the chains.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, always on. The supply
pins are the M9 straps themselves, 1.6 um wide with a ``VDD`` and ``VSS``
pair every 10.8 um, over the full height of the block. The chip must feed
every strap, because the block's analysis takes each one as fed along its whole
length.

Static IR drop is held to 2% of the supply on each rail inside the block,
measured from its M9 pins. Drops add from level to level, so this 2% is the
block's share of the chip's budget, and the chip's own drop down to these
pins must fit in what its budget leaves.

For power we count 3 mW for each of the 11 single-port SRAMs and 2 mW for
each of the 4 working-buffer register files, 41 mW in all. These rest on
abstract SRAM models and are estimates. The cells' power is measured on the
workload run and comes with the hand-off.

Hand-off views
==============

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block, with the SRAMs left as empty cells because the kit
       has no layout for them
   * - LEF
     - outline, pins with the north pin order, supply straps on M9, and
       obstructions on M1 to M9
   * - Liberty
     - timing model of the block at the slow and fast corners, with the clock
       insertion in its arcs
   * - netlist
     - the routed Verilog, with the SRAMs as instances of the kit's macros
   * - SPEF
     - parasitics of the routed block (the kit has one RC set)
   * - SDC
     - the block's constraints by mode (functional and scan shift), in ps and fF
   * - bus plan
     - the specification's bus plan and the final run's figures for each bus
       (worst slack at the slow corner, longest run between repeaters)

Estimates from the SRAM views
=============================

The kit's SRAMs (``fakeram_256x64``, ``fakeregfile_64x64``,
``fakeram7_128x64``) come as abstract models, a LEF and a Liberty view at the
typical corner only, with no layout. The real memories must fit the same
footprints and pin positions. The following rest on these views and are
estimates:

- the SRAM timing at every corner (218 ps from clock to output, 50 ps of setup
  and of hold), used with a 10% derate in place of slow and fast views
- the slack of every stage that starts or ends at an SRAM, and the hold buffers
  at the SRAM inputs
- the SRAM power (3 mW and 2 mW a macro) and the IR drop that follows from it.

No port path touches an SRAM, so the block's Liberty arcs do not rest on these
views.
