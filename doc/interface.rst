==============================
Wildebeest-MEAS interface
==============================

Wildebeest-MEAS has three interfaces besides clocks, resets and scan: the tone
input from the front-end FFT and the reports to the L1 controller on the
north edge, and the register port on the south edge. This document gives what
each neighbour sees, with the outcome wherever two requests meet on one
address or resource. Formats of tags, map entries and reports are in
*Wildebeest-MEAS specification*, section "Data formats".

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz (832 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ctrl_clk``
     - in
     - 1
     -
     - register clock, 250 MHz, asynchronous to ``clk``
   * - ``ctrl_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``tone_valid``
     - in
     - 1
     - ``clk``
     - a beat is on ``tone_data`` and ``tone_tag``
   * - ``tone_data``
     - in
     - 128
     - ``clk``
     - four tones, 16-bit I and Q each
   * - ``tone_tag``
     - in
     - 16
     - ``clk``
     - start, layer, slot and symbol
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - a report is on ``rpt_data``
   * - ``rpt_data``
     - out
     - 64
     - ``clk``
     - report
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - the L1 controller takes the report
   * - ``reg_req``
     - in
     - 1
     - ``ctrl_clk``
     - register access requested
   * - ``reg_we``
     - in
     - 1
     - ``ctrl_clk``
     - write when set, read when clear
   * - ``reg_addr``
     - in
     - 12
     - ``ctrl_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``ctrl_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``ctrl_clk``
     - the access is complete
   * - ``reg_rdata``
     - out
     - 32
     - ``ctrl_clk``
     - read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs (chain 15 is the ``ctrl_clk`` chain)
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs

Tone input
==========

A beat is taken on every rising ``clk`` edge at which ``tone_valid`` is high.
There is no back-pressure, and gaps between beats are allowed anywhere. An
occasion is 512 beats, the first with ``tone_tag[15]`` set. Beats are ignored
while the core is in reset. A start beat that arrives while an occasion is
open abandons that occasion and counts in ``FRAME_ERRORS``, whether
``CTRL.enable`` is set or not. Only opening an occasion needs
``CTRL.enable``. While it is clear a start beat opens nothing, and the beats
after it are ignored until a start beat arrives with ``CTRL.enable`` set. An
occasion that is filling when ``CTRL.enable`` clears goes on filling up to
its beat 511 if no start beat comes first. Overrun and framing are described
in *Wildebeest-MEAS specification*, section "Occasions and the tone buffer".

The beat sampled at edge 0 is written into its tone bank at edge 4.

Reports
=======

``rpt_valid`` and ``rpt_data`` follow the usual valid/ready rule: a report
moves on an edge at which both ``rpt_valid`` and ``rpt_ready`` are high, and
``rpt_data`` holds still while ``rpt_valid`` is high and ``rpt_ready`` is low.
Reports leave in measurement order. The report FIFO holds eight reports, and a
ninth can wait in the port register. While
it has no room for the report of the next resource, counting reports still in
flight, the sequencer starts no resource, so a report is never lost and
holding ``rpt_ready`` low stops the engine. An occasion that arrives
meanwhile fills a free half or, with none free, is dropped and counted as an
overrun. ``rpt_valid`` is low for at least one cycle after each transfer, so
reports leave at most every other cycle. ``rpt_valid`` is low during a core
reset, and the FIFO is empty after it.

Register port
=============

The port runs on ``ctrl_clk``. The master raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four until
``reg_ack`` is high. ``reg_ack`` is high for exactly one cycle, with the read
data on ``reg_rdata`` in that cycle. The request is complete at that edge, so
a ``reg_req`` still high in the next cycle starts a new access. ``reg_rdata``
is 0 outside an acknowledge cycle.

Accesses to the registers at addresses below ``0x010`` complete in
``ctrl_clk``. ``reg_ack`` rises at the edge after the one that first samples
``reg_req`` high, so a local access takes two cycles. All other accesses cross
to the core through a four-phase handshake and take 4 to 6 ``ctrl_clk``
cycles from that edge, unless the engine holds the SRAM they address (section
"Outcomes where requests meet"). A read of a map entry takes 5 to 6, because
the core reads it from a macro. The testbench's ``ctrl_reset_edges`` run
holds crossing writes to 4 to 6 cycles and map reads to 5 to 6, and measured
4 for a write of ``CAPTURE`` and 5 for a read of a map entry (run r19).

The register port is blocked during a register reset. Counting the rising
``ctrl_clk`` edges after ``ctrl_rst_n`` falls as F1, F2 and so on, and those
after it rises as R1, R2 and so on, the port does the following. When
``ctrl_rst_n`` changes just before an edge, that edge may or may not count
as F1 (or R1), so a master must allow for either.

.. list-table:: Register port around a register reset
   :header-rows: 1

   * - edge
     - register port
   * - F1
     - An acknowledge raised at the edge before the fall is still seen here
       and completes its access with its data. No acknowledge is raised from
       here on: ``reg_ack`` and ``reg_rdata`` are 0 from F1 until the reset
       has ended.
   * - F3
     - The register file and the port's half of the handshake are in reset.
   * - R1 to R4
     - Still in reset.
   * - R5
     - The first edge that samples ``reg_req``. A request held from before
       is taken here as a new access.

A pulse on ``ctrl_rst_n`` shorter than a ``ctrl_clk`` cycle is a full
register reset too. The edge after it counts as F1 and R1, so the port is in
reset at F3 and F4 and samples ``reg_req`` again at R5, which is F5.

An access that is not acknowledged by F1 must be issued again after the
reset. It may already have taken effect, because the port or the core can
have carried it out before the reset reached them. Every write of the
register map leaves the same state when it is repeated, except that a second
``CAPTURE`` write with ``arm`` set clears a ``full`` that a capture pass set
in between.

Register map
------------

Word addresses. Undefined addresses read 0 and ignore writes, and are still
acknowledged.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4D454153``
     - block identity
   * - ``0x001``
     - ``CTRL``
     - RW
     - 0
     - [0] ``enable``: occasions are accepted and measured, [31:1] read 0,
       writes ignored
   * - ``0x002``
     - ``KCOEF``
     - RW
     - 0
     - RSRP filter coefficient code of layer j in bits ``4j+3:4j`` (codes
       below). A write also writes ``KCOEF_SINR``.
   * - ``0x003``
     - ``KCOEF_SINR``
     - RW
     - 0
     - RS-SINR filter coefficient code of layer j in bits ``4j+3:4j``
   * - ``0x004``
     - ``REVISION``
     - RO
     - ``0x00000301`` or ``0x00010301``
     - [15:0] function release (``0x0301``, release 3.1), [23:16] variant
       (0 two lanes, 1 derivative L1), writes are ignored
   * - ``0x010``
     - ``STATUS``
     - RO
     - 0
     - [1:0] half full, [3:2] half filling, [4] engine busy, [5] capture
       full. Busy is set from the start of an occasion's scan until its half
       is released, so it reads 0 while a full half waits for
       ``CTRL.enable``.
   * - ``0x011``
     - ``OCCASION_COUNT``
     - RO
     - 0
     - occasions accepted (start beats that took a half, an abandoned one
       included), 16 bits, wraps
   * - ``0x012``
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - occasions dropped because no half was free, 16 bits, saturates. A
       start beat while ``CTRL.enable`` is clear is not counted.
   * - ``0x013``
     - ``FRAME_ERRORS``
     - RO
     - 0
     - occasions abandoned by an early start beat, with ``CTRL.enable`` set
       or clear, 16 bits, saturates
   * - ``0x014``
     - ``CONFIG_ERRORS``
     - RO
     - 0
     - enabled but invalid map entries skipped, 16 bits, saturates
   * - ``0x015``
     - ``STALL_CYCLES``
     - RO
     - 0
     - cycles by which ingress held back the load's groups or lengthened a
       write-back, also where the load queue absorbs them, 32 bits,
       saturates
       (*Wildebeest-MEAS specification*, section "Bank conflicts")
   * - ``0x016``
     - ``REPORT_COUNT``
     - RO
     - 0
     - reports sent, 16 bits, wraps
   * - ``0x017``
     - ``CAPTURE``
     - RW
     - 0
     - [6:0] resource, set by every write, [8] ``arm`` (write 1 to arm and
       clear ``full``, write 0 to keep the arming and ``full`` as they are,
       reads 1 while armed), [9] ``full`` (RO)
   * - ``0x100 + 2e``
     - ``MAP_LO[e]``
     - RW
     - none
     - bits 31:0 of map entry e (0 to 127)
   * - ``0x101 + 2e``
     - ``MAP_HI[e]``
     - RW
     - none
     - bits 63:32 of map entry e
   * - ``0x200 + 2e``
     - ``HISTORY_RSRP[e]``
     - RO
     - none
     - ``F_rsrp`` of entry e (0 to 95), Q8.16 sign-extended
   * - ``0x201 + 2e``
     - ``HISTORY_SINR[e]``
     - RO
     - none
     - [31] valid, [30:24] 0, [23:0] ``F_sinr``, Q8.16
   * - ``0x400 + 2t``
     - ``TAP_I[t]``
     - RO
     - none
     - real part of captured tap t (0 to 255), Q.4 sign-extended
   * - ``0x401 + 2t``
     - ``TAP_Q[t]``
     - RO
     - none
     - imaginary part of captured tap t

Each 4-bit field of ``KCOEF`` and ``KCOEF_SINR`` holds the code of a
layer's filter coefficient (``FilterCoefficient`` of TS 38.331).
``filterCoefficientRSRP`` goes into ``KCOEF`` and
``filterCoefficientRS-SINR`` into ``KCOEF_SINR``. Both registers use one code
table, and every code has a defined coefficient:

.. list-table::
   :header-rows: 1

   * - network value
     - code
   * - fc0 to fc9
     - 0 to 9
   * - fc11, fc13, fc15
     - 11, 13, 15
   * - fc17
     - 12
   * - fc19
     - 14
   * - (none)
     - 10 filters with ``k = 10``

A write to ``KCOEF`` also writes the same value into ``KCOEF_SINR``.
Software written for release 3.0 writes only ``KCOEF`` and so filters both
fields of a layer with one code, as before. Software that wants separate
codes writes ``KCOEF`` first and then ``KCOEF_SINR``. For example, a
``KCOEF`` write of ``0x00000004`` followed by a ``KCOEF_SINR`` write of
``0x0000000C`` filters layer 0 with ``k = 4`` for RSRP and ``k = 17`` for
RS-SINR, and every other layer with ``k = 0`` for both.

Software changes ``KCOEF`` and ``KCOEF_SINR`` only while ``CTRL.enable`` is
0. A half can turn full at any time, so ``STATUS`` cannot show a moment at
which the core will not sample the codes. The core samples both codes of the
occasion's layer when it starts measuring that occasion, and it starts none
while ``CTRL.enable`` is 0. Because a ``CTRL`` write changes neither code, an
occasion that starts while a write of ``CTRL`` = 0 is on its way to the core
still takes a consistent pair of codes. A ``ctrl_clk`` reset clears
``CTRL``, ``KCOEF`` and ``KCOEF_SINR`` at the same edge. From the second
``clk`` edge after ``ctrl_rst_n`` falls, the core opens and starts no
occasion until it has seen ``CTRL.enable`` cleared by the reset and software
has set it again. One that opens or starts at the first edge still finds the
codes of before the reset, because they clear only at the third ``ctrl_clk``
edge, so the reset never changes a code under an occasion that is just
starting. After the reset software writes ``KCOEF`` and ``KCOEF_SINR``
before it sets ``CTRL.enable`` again, whatever ``STATUS`` shows. An occasion
whose measurement started before the fall finishes with the codes that it
sampled then. A core reset keeps both registers.

Outside a capture pass, a write to ``CAPTURE`` with ``arm`` clear changes
only the resource field. For example, with the capture armed for resource
120 (``CAPTURE`` reads ``0x178``), a write of ``0x005`` leaves it armed for
resource 5, and ``CAPTURE`` reads ``0x105``. A write during a pass also stops
the pass (section "Outcomes where requests meet").

Counters are cleared by a core reset, and the registers below ``0x010`` by a
``ctrl_clk`` reset. A core reset also clears ``CAPTURE`` (resource, ``arm``
and ``full``), and a ``ctrl_clk`` reset keeps it. The SRAM contents (map,
history, tap store) survive both resets and are unknown after power-up.

Map entries are written in two halves. A write to ``MAP_LO[e]`` is held in
the core and a write to ``MAP_HI[e]`` writes the whole 64-bit entry, with the
held low half, into the SRAM. The core holds one low half for all entries,
and neither reset clears it, so software must write the low half of an entry
just before its high half. A read of either half reads the SRAM.

A read of ``HISTORY_RSRP[e]`` or ``TAP_I[t]`` captures the whole 64-bit word.
A read of ``HISTORY_SINR[e]`` or ``TAP_Q[t]`` that follows the read of its
partner with no other access at ``0x010`` or above in between returns the
captured half, so the two halves always belong to one update. The captured
half of a history entry carries the valid bit as it was when the low half
was read. Any other read of the high half reads the SRAM.

A ``ctrl_clk`` reset ends a pair read. The captured word stays in the core,
but the reset clears the mark that lets the next read return it, so a
high-half read after the reset reads the SRAM and can belong to another update
than the low half. Software that had not finished a pair when the reset came
starts it again from ``HISTORY_RSRP[e]`` or ``TAP_I[t]``. A core reset alone
does not end a pair read.

Outcomes where requests meet
============================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - software writes a map entry after the sequencer has copied it for a
       measurement
     - The sequencer copies an entry when it requests that resource's
       reference, while the previous resource is still measured. The
       measurement runs with the old contents and reports with ``first``
       set and ``F = M``. The history is left unwritten and its valid bit
       clear, so the next measurement uses the new contents and starts the
       filter afresh.
   * - software writes a map entry of the occasion being scanned or measured,
       not yet copied
     - The new contents are used when that resource starts, and the filter
       starts afresh. A change of ``enable``, ``layer``, ``group`` or
       ``cancel`` takes effect from the next occasion, because the order is
       fixed by the scan. If the new ``D + G`` or last tone does not fit,
       the resource is skipped and counted in ``CONFIG_ERRORS``.
   * - software reads history while the filter updates that entry
     - The order is free: the read returns the value before or after the
       update, both halves from the same one when read as a pair.
   * - register access to a map, history or tap-store SRAM meets an engine
       access
     - The engine goes first. The register access waits, at most for the
       scan of an occasion (about 100 cycles) or, in the tap store, for a
       capture pass (256 cycles).
   * - an occasion arrives while the older one is still measured
     - It fills the free half. With no free half it is dropped whole and
       ``OVERRUN_COUNT`` counts it. The occasion being measured is never
       touched.
   * - an engine tone-bank access meets an ingress write
     - Ingress always wins. A load read waits for that word only, and a
       write-back write waits in its bank's access register, which takes no
       new read meanwhile. ``STALL_CYCLES`` counts the cycles lost, for a
       write-back every cycle by which its span from the first tone-bank
       read to the last tone-bank write exceeds its span without ingress
       (*Wildebeest-MEAS specification*, section "Bank conflicts").
   * - a start beat abandons an occasion (a frame error) at any distance
       from the last beat of the occasion before, down to two cycles after
       it, which abandons an occasion that started in the cycle between
     - Every report carries the ``occasion`` field of the occasion whose
       tones it measured. The abandoned occasion gets a number, and the new
       one the next.
   * - a start beat before beat 511 of an open occasion while
       ``CTRL.enable`` is clear
     - The start beat abandons the occasion, whose half is free again, and
       ``FRAME_ERRORS`` counts it. No occasion opens, so ``OCCASION_COUNT``
       stays as it was, and the beats after the start beat are ignored until
       a start beat arrives with ``CTRL.enable`` set. The core sees a change
       of ``CTRL.enable`` three ``clk`` edges late, so a start beat in
       between is handled with the old value (*Wildebeest-MEAS
       specification*, section "Occasions and the tone buffer").
   * - ``CTRL`` = 0 written while a full half is about to start
     - The core sees the cleared enable three ``clk`` edges late. An
       occasion that starts before then is measured whole with both codes of
       its layer as they were, because the write changes neither code. Later
       halves wait until ``CTRL.enable`` is set again.
   * - ``KCOEF`` or ``KCOEF_SINR`` written while ``CTRL.enable`` is set
     - This breaks the rule of section "Register map". An occasion that
       starts within one ``clk`` period of the ``ctrl_clk`` edge of the write
       can take any mix of old and new bits of its layer's codes, and keeps
       them for its whole measurement. Occasions that start later take the
       new codes.
   * - the report FIFO is full
     - No resource starts until there is room. No report is lost.
   * - capture armed for a resource that is not measured
     - The capture stays armed.
   * - ``CAPTURE`` write while a capture pass runs, that is after the edge
       at which the armed resource started and before the edge at which its
       result sets ``full``, with ``arm`` set or clear
     - The write wins. The pass writes no tap into the store from the edge
       of the write on and never sets ``full``. Taps it wrote before stay.
       The resource field takes bits 6:0 of the write, and the capture is
       armed for that resource, by the write itself (``arm`` set) or because
       the arming, which is set during a pass, is kept (``arm`` clear). A
       later measurement of that resource is captured whole.
   * - ``CAPTURE`` write at the edge at which the armed resource starts
     - The write wins. The resource is measured with a capture pass, which
       writes nothing and does not set ``full``. The capture is then armed
       as for a write during a pass.
   * - ``CAPTURE`` write at the edge at which the result of the captured
       resource arrives
     - The write wins. Tap 255 reaches the store at the same edge and is
       not written, so the store holds taps 0 to 254 of the pass. ``full``
       stays clear, and the capture is armed as for a write during a pass.
   * - ``CAPTURE`` write with ``arm`` set for the next resource while the
       pass of the captured one runs, the next resource starting before the
       last taps of that pass are through
     - The write stops the pass as above and arms the next resource, whose
       start sets the capture going again. The late taps of the stopped pass
       are not written, and its result leaves the capture state as it is,
       because only the result of the resource that started the capture
       sets ``full``. The next resource's pass writes all 256 taps and sets
       ``full`` (*Wildebeest-MEAS specification*, section "Capture").
   * - ``CAPTURE`` write with ``arm`` clear outside a capture pass
     - The resource field takes bits 6:0 of the write, and the arming and
       ``full`` stay as they are. An armed capture then waits for the
       resource written. After a pass has set ``full``, ``CAPTURE`` reads
       ``full`` with the resource written, although the store holds the taps
       of the resource captured before.
   * - ``CAPTURE`` write with ``arm`` set in the cycle after a pass has set
       ``full``, or later
     - An ordinary arm. ``full`` clears, and the store keeps the old taps
       until the next capture overwrites them.
   * - a core reset alone, mid-traffic
     - The occasion being received and the ones buffered are lost, the FIFO
       empties, ``rpt_valid`` falls, counters and history valid bits clear.
       The register file and the map stay. A register access that the core
       had accepted completes with valid data, and one not yet accepted
       completes after the reset ends.
   * - a ``ctrl_clk`` reset alone, mid-traffic
     - The register file returns to its reset values, so ``CTRL.enable``
       clears and no new occasion is accepted. The core finishes the
       occasion it is measuring with the configuration it took at its
       start. A half that is filling goes on filling, unless a start beat
       arrives before its beat 511, which abandons it and counts in
       ``FRAME_ERRORS`` without opening an occasion. A full half waits
       until ``CTRL.enable`` is set again. From the second ``clk`` edge
       after the fall no occasion opens or starts until ``CTRL.enable`` is
       set again after the reset, so none takes a code that the reset
       is clearing (section "Register map"). An access in flight is dropped
       on both sides and not acknowledged, unless its acknowledge rose at
       the ``ctrl_clk`` edge before the fall, in which case it completes at
       F1 with its data (section "Register port"). A map write that the core
       has carried out stays written even when its acknowledge is dropped, and
       one not yet carried out does not happen. A pair read of history or taps
       ends and must be started again.
   * - a register access in the first cycle after ``ctrl_rst_n`` rises
     - It is taken at the fifth ``ctrl_clk`` edge after the rise (section
       "Register port"). Registers read their reset values.
   * - a beat, report or register access in the first cycle after
       ``rst_n`` rises
     - Counting the ``clk`` edges after ``rst_n`` rises as R1, R2 and so
       on, the core is in reset up to R4 and works from R5. The port
       register samples ``tone_valid`` first at R5, so a beat before R5 is
       ignored, and a start beat sampled at R5 opens an occasion at R6 if
       ``CTRL.enable`` is set. The core takes a crossing request at R5 at
       the earliest, so a register access waits until then. When ``rst_n``
       rises just before an edge, that edge may or may not count as R1.

Derivative L1
-------------

Derivative L1 (top ``wildebeest_meas_l1``) has these ports, registers and
outcomes with one butterfly lane and ``clk`` at 1.0 ns. Software sees one
difference in the registers. ``REVISION`` reads ``0x00010301`` on the
derivative and ``0x00000301`` on release 3.1, and ``ID`` reads
``0x4D454153`` on both. A driver reads the function release from bits 15:0,
so the same driver serves both parts, and it takes the variant from bits
23:16 only to plan its measurement load.

.. list-table::
   :header-rows: 1

   * - item
     - release 3.1
     - derivative L1
   * - ``REVISION``
     - ``0x00000301``
     - ``0x00010301``
   * - ``clk``
     - 832 ps
     - 1.0 ns
   * - cycles of an uncancelled resource, at most
     - 576 (479 ns)
     - 1,152 (1,152 ns)
   * - extra cycles of a cancelled resource, at most
     - 512 (426 ns)
     - 1,024 (1,024 ns)

The reports, the filter history and every outcome of this document are the
same on both parts for the same tones and register writes. Only their times
differ, because the derivative's engine takes longer per resource. An
occasion therefore holds its half of the tone buffer longer, and an occasion
that arrives while both halves are still held is an overrun, as on release
3.1 (``OVERRUN_COUNT``). Software that measures many resources per occasion
on a fast occasion rate must plan for the derivative's lower rate.

Changes from release 3.1
------------------------

Release 3.1.1 keeps every port, register, cycle count and outcome of release
3.1 and mends one fault of release 3.1. There, a ``ctrl_clk`` reset that
falls while a ``HISTORY_RSRP`` or ``HISTORY_SINR`` read is in flight, with
the engine idle, can leave that read half done in the core. The next history
read is then acknowledged with the dropped read's entry instead of its own,
and a ``HISTORY_RSRP`` read keeps that entry's high half for its pair. The
fault lasts until an occasion runs or a core reset comes. Release 3.1.1 and
derivative L1 return the addressed entry in every case. ``REVISION`` reads
``0x00000301`` on both releases, because the function is that of release
3.1.

Changes from release 3.0
------------------------

Release 3.1 adds two registers and keeps every other port, register, cycle
count and outcome of release 3.0.

.. list-table::
   :header-rows: 1

   * - item
     - release 3.0
     - release 3.1
   * - filter codes of a layer
     - one, in ``KCOEF``, for RSRP and RS-SINR
     - RSRP in ``KCOEF``, RS-SINR in ``KCOEF_SINR``
   * - a ``KCOEF`` write
     - writes ``KCOEF``
     - writes ``KCOEF`` and ``KCOEF_SINR``
   * - address ``0x003``
     - undefined, reads 0
     - ``KCOEF_SINR``
   * - address ``0x004``
     - undefined, reads 0
     - ``REVISION``, reads ``0x00000301``

A driver of release 3.0 runs unchanged and gets release 3.0's reports and
history bit for bit, because its ``KCOEF`` writes set both codes. ``ID``
still reads ``0x4D454153``. A driver tells the releases apart by
``REVISION``, which reads 0 on every earlier release and ``0x00000301`` on
release 3.1. It writes ``KCOEF_SINR`` only when ``REVISION`` is not 0,
because on release 3.0 the write would go to an undefined address and
filter RS-SINR with the RSRP code without notice.

Changes from release 2.2
------------------------

Release 3.0 runs ``clk`` at 832 ps instead of 1.0 ns and changes nothing
else at the ports and registers. Every cycle count and outcome above is
release 2.2's, so a resource now takes 479 ns. A crossing register access
still takes 4 to 6 ``ctrl_clk`` cycles (5 to 6 for a map read), which the
testbench's ``ctrl_reset_edges`` run holds at 832 ps. ``ID`` reads the same
as on release 2.2.

Changes from release 2.1
------------------------

Release 2.2 changes the meaning of two ``KCOEF`` codes and nothing else at
the ports and registers. Codes 12 and 14 now filter with ``k = 17`` and
``k = 19`` instead of 12 and 14, which the network never sends. Release 2.1
could not filter with fc17 or fc19 at all. A driver for release 2.2 writes
code 12 for fc17 and code 14 for fc19, and keeps every other code.

``ID`` reads the same on both releases, because the change is in the metal
layers alone. The chip's own revision tells them apart. A driver that cannot
tell them apart writes code 15 for fc17 and fc19, which filters with
``k = 15`` on both.
