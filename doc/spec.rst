=================================
Wildebeest-MEAS specification
=================================

Wildebeest-MEAS measures NR CSI-RS resources for layer-3 mobility. The
front-end FFT streams one measurement occasion at a time, 2,048 tones of one
OFDM symbol on one frequency layer, into a tone buffer that holds two
occasions. For every enabled resource of that layer the engine regenerates the
QPSK reference, forms least-squares estimates, transforms them to the delay
domain, estimates the noise floor, zeroes the taps below the threshold, and
sums the rest into RSRP and SINR. The values are converted to dB, passed
through the layer-3 filter and sent to the L1 controller as 64-bit reports.
Within a group of resources that share tones, the strongest one is measured
first and its reconstructed signal is subtracted from the tone buffer before
the weaker ones are estimated.

The block is flat, in ASAP7, with a 1.2 GHz core clock (``clk``, 832 ps,
section "Speed grade") and a 250 MHz register clock (``ctrl_clk``) that is asynchronous to it. The parameter
``LANES`` is the number of butterflies per cycle. Release 3.1 is built with
``LANES = 2`` and derivative L1 with ``LANES = 1`` (section "Derivative L1"),
and elaboration refuses any other value. The reference model in ``model/``
implements this document bit for bit, and every expected value in the
testbench comes from it.

What software and the neighbours see at the ports and registers is in
*Wildebeest-MEAS interface*. This document covers the inside, down to the
floorplan.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - clocks
   * - ``clk``
     - 832 ps (1.0 ns up to release 2.2)
     - everything but the register file
   * - ``ctrl_clk``
     - 4.0 ns, asynchronous to ``clk``
     - ``reg_if`` only

Each reset passes through a ``reset_sync`` in the clock domain that uses it.
A ``reset_sync`` is two flops with asynchronous clear, released
synchronously, followed by two ordinary flops of the same clock (the release
flops). The output of the second release flop is used as a synchronous
active-high reset (``rst``) and as the force-open of the clock gates. The
asynchronous assertion therefore never reaches the D input of a functional
flop, and an access in flight is dropped whole rather than in part. A reset
takes effect two edges after its input falls, and the logic leaves reset four
edges after the input rises.

``reset_sync`` also brings out its first release flop as ``rst_early``, one
edge ahead of ``rst`` both when the reset is asserted and when it is
released. The first release flop samples the synchronizer, which the input
clears at once, so ``rst_early`` rises at the first edge after the input
falls. ``reg_if`` ANDs ``reg_ack`` and ``reg_rdata`` with its inverse, so no
acknowledge raised at the first ``ctrl_clk`` edge after ``ctrl_rst_n`` falls
or later reaches the port until the reset has ended (*Wildebeest-MEAS
interface*, section "Register port"). The mask is a flop of ``ctrl_clk``, so
the port changes only after ``ctrl_clk`` edges, and no path runs from the
reset port to a signal port. The sequencer uses ``rst_early`` of
``u_rst_handshake`` to hold the enable (below). The first release flop can
go metastable when the input falls close to an edge. It has a full cycle to
settle before anything samples it, as much as the second release flop has,
and the reset port still reaches only the synchronizer flops, as the
crossing check requires.

A short pulse on ``ctrl_rst_n`` that ends before the next ``ctrl_clk`` edge
still runs the whole chain. The synchronizer holds 0 for one more edge, so
``rst_early`` is high from F1 to F3 and ``rst`` from F2 to F4. ``reg_if`` can
take a request at F1, while ``rst`` is still low, and raise its acknowledge
at F2. The mask hides it, and ``rst`` clears the port at F3. Such an access is
never acknowledged, and a write that it made is cleared with the rest of the
register file.

``tone_valid`` is ignored and ``rpt_valid`` is low while the core is in reset.

A register reset clears the control bits of the core's half at the third
``clk`` edge after ``ctrl_rst_n`` falls, 2 to 3 ns after the fall, and
``reg_if`` itself at the third ``ctrl_clk`` edge. Before either, the port
already shows no acknowledge, so an access in flight is never completed.
The master issues it again after the reset, and it may already have taken
effect, because ``reg_if`` or the core can have carried it out before the
fall. ``cross_rdata`` has no reset. It is written only while the core carries
out an access and is read by ``reg_if`` only at the edge at which it raises
``reg_ack``. ``snapshot_high`` has no reset either, but the reset clears
``snapshot_valid``, so a register reset ends a pair read
(*Wildebeest-MEAS interface*, section "Register map").

A register reset clears ``CTRL``, ``KCOEF`` and ``KCOEF_SINR`` at its third
``ctrl_clk`` edge, and the cleared enable reaches ``clk`` through a ``sync_2ff`` two or
three ``clk`` edges after that. The sequencer therefore holds the enable
itself. ``rst_early`` of ``u_rst_handshake`` rises at the first ``clk`` edge
after ``ctrl_rst_n`` falls (edge f). ``reg_if``'s own ``rst`` also enters
``clk`` through a ``sync_2ff``. A flop ``enable_hold`` is set while either
of the two is high and cleared in the cycle after the synchronized ``rst``
of ``reg_if`` falls. Setting wins over clearing. Every fall of
``ctrl_rst_n``, however short, runs ``reg_if``'s reset chain for at least two
``ctrl_clk`` cycles, and that reset ends at least 12 ns after ``ctrl_rst_n``
rises, well after ``u_rst_handshake`` lets go, so the hold has no gap. By
then ``CTRL`` has been 0 since F3, so the enable stays closed until software
sets it. While ``rst_early`` or
``enable_hold`` is high, ingress opens no occasion and the sequencer starts
measuring none, so from edge f + 1 on no occasion opens or starts. One that
opens or starts at edge f does so as before the fall, with both codes still
unchanged, because they clear only at F3, more than 7 ns after edge f.
The hold lasts until ``reg_if`` has left reset, after ``CTRL`` has cleared,
so a short pulse that ``u_rst_handshake`` releases early is covered too, as
is a ``CTRL`` write that ``reg_if`` carried out at F1 or F2 and that the
reset then cleared. The testbench's ``ctrl_reset_short`` test drives such a
write in pulses of 2 ns and 0.5 ns, and a hold that cleared as soon as the
synchronized enable read 0 let a waiting half start 10 ``clk`` edges after
edge f. No occasion therefore samples a code while the reset clears it.

For example, ``ctrl_rst_n`` falls 1 ns before a ``ctrl_clk`` edge with both
halves of the tone buffer full and ``CTRL.enable`` set. From the second
``clk`` edge after the fall the sequencer starts no measurement, ``CTRL``
and both code registers clear 8 ns later, and the full halves wait until
software has written the codes and set ``CTRL.enable`` again. An occasion
whose measurement started before the fall, or at the first edge after it,
finishes with the codes that it sampled then.

The testbench's ``ctrl_reset_edges`` run puts local and crossing accesses in
flight at each of the first edges of a register reset and checks that none
is acknowledged during the reset and that an access in the first cycle after
it completes.

In the tone path the core reset clears only the valid and state bits listed
below. Data, rows, slot words and ``part_sel`` have no reset, because nothing
uses them while their valid bit is clear.

.. list-table:: Tone path registers cleared by the core reset
   :header-rows: 1

   * - unit
     - register
     - flops on the reset
   * - ``tone_ingress``
     - port register, station A and the last-beat pipeline
     - ``port_valid``, ``a_write``, ``a_last``, ``b_last``, ``bank_last``
   * - ``tone_ingress``
     - occasion state
     - ``open``, ``open_half``, ``next_beat``, ``owned``, ``full``,
       ``older`` and the three counter pulses (``accepted_half``, the half
       beside ``occasion_accepted``, has no reset)
   * - ``tone_ingress``
     - pair rotation
     - ``write_phase`` (``half_rotation`` has no reset, because it is loaded
       with the half and read only for a full half)
   * - ``tone_channel``
     - channel station, bank write register
     - ``station_valid``, ``write_valid``
   * - ``tone_channel``
     - access, in-flight and read registers of each bank
     - ``access_valid``, ``access_write``, ``access_load``,
       ``flight_valid``, ``flight_load``, ``read_valid``, ``read_load``
   * - ``tone_buffer``
     - load issue window
     - ``load_init``, ``w0_valid``, ``w1_valid``
   * - ``tone_buffer``
     - group slots and the descrambler output
     - ``slot_full``, ``out_active``, ``desc_valid``
   * - ``tone_buffer``
     - stall count
     - ``stall_cycle``, ``tail_cycles``
   * - ``canceller``
     - input register and write-back queue
     - ``in_valid``, ``inverse_ready``, ``queue_count``, ``queue_head``,
       ``queue_tail``
   * - ``canceller``
     - end of the write-back
     - ``groups_sent``, and ``cancel_idle``, which the reset sets

Clock gates
-----------

Units are clocked through ``clock_gate`` (an ICG with its test enable on
``scan_en``). Each gate is forced open while the core reset is asserted,
because every flop resets synchronously and needs edges to clear. The
sequencer drives the three unit enables. Every SRAM clock pin has a gate of
its own in the SRAM's wrapper, enabled by the access (section "Power"). The
SRAM gates sit behind the unit gates where the unit has one, so the working
buffer's clocks pass two gates.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - open while
   * - ``u_gate_transform``
     - ``fft_engine``, with its ``threshold_unit``
     - the sequencer works on an occasion, from the start of its scan until
       its half is released
   * - ``u_gate_reference``
     - ``seq_gen``
     - a reference is requested or generated, and at ``res_start``
   * - ``u_gate_filter``
     - ``l3_filter``
     - an occasion is in progress, a result is filtered, a history read is
       requested or still in the filter's two read flops, or a map write or
       entry copy is recorded
   * - ``u_gate`` of each ``sram_256x64`` and ``sram_128x64``
     - one tone bank, the tap store, the resource map or the history
     - the macro is accessed (``ce_in``)
   * - ``u_gate_read``, ``u_gate_write`` of each ``regfile_64x64``
     - the read or the write clock of one working-buffer bank
     - the port is used (``ren`` or ``wen``)

Below these, synthesis gates the enable registers themselves. Every enable
that three or more register bits share gets a clock gate of its own in place
of the feedback multiplexers, with at most 16 bits behind one gate. The gate
opens exactly when the register loads, a synchronous reset included, so every
flop still sees edges while its reset is asserted. About three quarters of the
register bits sit behind such a gate, and they draw clock power only in the
cycles in which they load. Like the unit gates, each one is transparent while
``scan_en`` is 1.

Data formats
============

Tones
-----

A beat on ``tone_data`` carries four tones, one per lane. Lane ``L`` holds
I in ``tone_data[32*L+15 : 32*L]`` and Q in ``tone_data[32*L+31 : 32*L+16]``,
both signed 16-bit. Beat ``b`` (0 to 511) of an occasion carries tones
``4b`` to ``4b+3``, lane ``L`` being tone ``4b+L``.

Tag
---

``tone_tag`` is read on every valid beat, but only the first beat of an
occasion (start bit set) carries fields that are used.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15
     - ``start``
     - first beat of an occasion
   * - 14:12
     - ``layer``
     - frequency layer, 0 to 7
   * - 11:4
     - ``slot``
     - slot number n_s within the frame, 0 to 159
   * - 3:0
     - ``symbol``
     - OFDM symbol l within the slot, 0 to 13

Resource-map entry
------------------

The resource map holds 128 entries of 64 bits, of which 0 to 95 are used by
the sequencer. Entries 96 to 127 can be written and read but are never
measured.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``enable``
     - the resource is measured
   * - 1
     - ``cancel``
     - the resource may be cancelled
   * - 11:2
     - ``n_id``
     - scrambling identity, 0 to 1023
   * - 22:12
     - ``start``
     - tone of estimate 0, 0 to 2047
   * - 23
     - ``stride``
     - tone spacing, 0 for 4 (density 3), 1 for 12 (density 1)
   * - 31:24
     - ``count``
     - number of estimates minus one (N = 1 to 256)
   * - 38:32
     - ``delay``
     - maximum delay D minus one (D = 1 to 128 taps)
   * - 44:39
     - ``guard``
     - guard G, taps before tap 0 kept as signal (0 to 63)
   * - 47:45
     - ``threshold``
     - threshold shift, 0 to 7 (0 to 21 dB above the floor)
   * - 50:48
     - ``layer``
     - frequency layer, 0 to 7
   * - 54:51
     - ``group``
     - shared-tone group, 0 for none, 1 to 15
   * - 63:55
     - reserved
     - written as 0, read back as written

Estimate ``i`` sits at tone ``start + s*i`` with ``s`` the stride. An entry is
*valid* when ``enable`` is set, ``D + G <= 128`` and the last tone
``start + s*(N-1)`` is at most 2047.

The scan skips every enabled entry of the occasion's layer that is not valid.
When a resource starts, its entry is copied and checked again (section
"Resource order and cancellation"), and a resource whose ``D + G`` or last
tone no longer fits is skipped too. ``CONFIG_ERRORS`` counts each enabled but
invalid entry of the occasion's layer once per occasion, whichever of the two
checks finds it.

Reports
-------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:57
     - ``resource``
     - map entry, 0 to 95
   * - 56:54
     - ``layer``
     - frequency layer of the occasion
   * - 53
     - ``cancelled``
     - the resource was cancelled from the tone buffer
   * - 52
     - ``first``
     - the filter started afresh (F = M)
   * - 51:48
     - ``occasion``
     - ``OCCASION_COUNT`` modulo 16 just before this occasion was accepted
   * - 47:32
     - ``sinr``
     - filtered SINR, signed Q8.8 dB
   * - 31:16
     - ``rsrp``
     - filtered RSRP, signed Q8.8 dB
   * - 15:0
     - ``rsrp_now``
     - this occasion's RSRP before filtering, signed Q8.8 dB

RSRP is given in dB relative to one unit of the internal tap format squared.
``rsrp_lin`` is 2N times the power per tone, so software subtracts
``10 log10(2N)`` and adds its own calibration (front-end gain and FFT scaling)
to express RSRP in dBm. SINR needs no correction.

Occasions and the tone buffer
=============================

The tone buffer has two halves, each holding one occasion. A half is *free*,
*filling*, *full* (waiting or being measured), and becomes free again when the
last resource of its occasion has finished, cancellation write-back included.

- A beat with ``start`` set opens an occasion. If a half is free, the
  occasion takes it (the lower half when both are free) and its beat counter
  starts at 0. A half released in the same cycle as the start beat counts as
  free.
- If neither half is free, the whole occasion is dropped, every beat up to
  the next ``start`` is ignored, and ``OVERRUN_COUNT`` is incremented.
- A ``start`` beat that arrives while an occasion is still open abandons
  that occasion, whether ``CTRL.enable`` is set or not. The half becomes
  free again, ``FRAME_ERRORS`` is incremented, and the new occasion is
  handled as above if ``CTRL.enable`` is set (see below).
- The occasion logic works on the beat in the port register and closes the
  occasion at the edge after beat 511 has passed it. A ``start`` beat in the
  next cycle therefore opens a new occasion, while the half of the complete
  one is still filling and stays owned.
- A valid beat without ``start`` when no occasion is open, or after beat 511,
  is ignored.
- The half becomes full at the edge at which beat 511 is written into its
  bank, four edges after it reached the port register, and ``half_filling``
  stays high until then. Full halves are measured in the order in which they
  filled.

Every accepted occasion gets a number, ``OCCASION_COUNT`` modulo 16 just
before it was accepted, and each report carries the number of the occasion
whose tones it measured. Ingress pulses ``occasion_accepted`` one edge after
the start beat took its half, with that half on ``accepted_half``, and the
sequencer writes the number into its entry for that half. The half of an
abandoned occasion is free again in the cycle of the start beat that abandons
it, so the new occasion can take the same half, and its number then replaces
the abandoned one. Because the half is passed on and not rebuilt from
``half_full`` and ``half_filling``, the number is right however close a frame
error comes to the end of another occasion. For example, an occasion ends in
the lower half, its beat 511 passes the port register at edge ``t``, a start
beat at ``t + 1`` takes the upper half and a second start beat at ``t + 2``
abandons it and takes the upper half again. The lower half is still filling
until ``t + 4``, and both occasions keep their own numbers.

The sequencer releases the half. Once it has started every resource of the
occasion, it waits for a cycle in which all of the following hold, and pulses
``half_release`` at the next edge:

- every resource it started has pushed its report (none is in flight),
- ``cancel_idle`` is high, so the last write-back write has landed,
- ``fft_load_ready`` is high, so the transform has finished,
- the filter is idle (``filter_busy`` low).

The release does not wait for a history write. A half is therefore released
in the same way when the last result writes no history (a missed detection,
or a map write during the measurement) and when the occasion has no resource
at all.

``tone_ingress`` sees ``CTRL.enable`` as ``ingress_enable``, three ``clk``
edges after ``reg_if`` (the ``sync_2ff`` and one register). Only opening an
occasion needs ``ingress_enable``. While it is low, a ``start`` beat opens
nothing and is written nowhere, but it still abandons an open occasion and
counts in ``FRAME_ERRORS``, and the beats after it are ignored until a
``start`` beat arrives with ``ingress_enable`` high. An occasion that is
filling when ``CTRL.enable`` clears goes on filling up to its beat 511 if no
``start`` beat comes first. A full half waits until ``CTRL.enable`` is set
before it is measured, while an occasion already being measured is finished.
An occasion that is being measured is never overwritten, because ingress only
writes into a free half.

In ``tone_ingress`` the abandon term is ``port_valid & port_tag[15] & open``,
without ``ingress_enable``. An abandon clears ``open`` and the ``owned`` bit
of the open half, and ``occasion_frame_error`` pulses at the next edge. With
``ingress_enable`` high the take in the same cycle sets ``open`` again for
the new occasion, as in release 1.0. Without a take nothing else changes.
``next_beat`` keeps its value, which nothing reads while ``open`` is clear,
station A gets no write, and no last-beat flag can be in flight for the
abandoned half, because beat 511 clears ``open`` itself. Up to three beats
of the abandoned occasion are still on their way to the banks and land in
the freed half. That is harmless, because the next occasion that takes the
half writes all 512 rows before it turns full. The sequencer uses
``occasion_frame_error`` only for ``FRAME_ERRORS``, and ``STATUS`` shows the
half neither filling nor full from the edge of the abandon.

For example, ``CTRL.enable`` is cleared while the lower half is at beat 300,
and the front end sends the start beat of the next occasion there. The start
beat abandons the open occasion, so the lower half is free again and
``FRAME_ERRORS`` goes up by one. ``OCCASION_COUNT`` stays as it was, because
no occasion opens, and the rest of the next occasion's beats are ignored. The
first ``start`` beat after ``CTRL.enable`` is set again opens an occasion in
the lower half as usual. Release 1.0 dropped that early start beat instead,
wrote the next occasion's beats 1 to 212 as beats 300 to 511 of the open one
and measured the half under the first occasion's number (section "Changes
from release 1.0").

The testbench's ``abandon_enable`` test runs the example above, with the
enable set again after beat 100 of the second occasion and a third occasion
after it. The release 1.1 RTL counts one frame error, writes no beat of the
second occasion and fills the lower half with the 512 beats of the third,
whose reports carry occasion number 1. On the release 1.0 RTL the test fails,
because the lower half turns full with 300 beats of the first occasion and
212 of the second and ``FRAME_ERRORS`` stays at 0.

Tone bank map
-------------

The tone buffer consists of eight banks of 256 x 64 bits. A word holds two
adjacent tones, the even one in bits 31:0 (I in 15:0) and the odd one in bits
63:32. Banks ``p`` and ``p + 4`` form pair ``p`` (0 to 3). Beat ``b`` of the
occasion in half ``h`` writes word ``w`` (0 for lanes 0 and 1, 1 for lanes 2
and 3) into

- bank ``((b + r_h) mod 4) + 4 * (b[2] ^ w ^ b[7])``,
- address ``128h + 64w + b[8:3]``,

where ``r_h`` is the rotation of the half. Ingress keeps a 2-bit count of the
beats that it writes, ``write_phase``, which every written beat advances by
one and the core reset clears. A beat is written into pair ``write_phase``,
and the start beat that opens an occasion latches the count into ``r_h`` of
the half it takes. Every beat of an open occasion is written, so beat ``b``
of the occasion finds the count at ``(b + r_h) mod 4``, and the formula
above holds.

The rotation makes ingress visit the pairs in turn whatever the front end
does. Consecutive written beats go to consecutive pairs, also across an
abandoned occasion, whose beats up to the abandon are written, and across
back-to-back occasions. A pair is therefore written at most once in any four
cycles, which is what the bounds of section "Bank conflicts" rest on. With
the pair taken from ``b[1:0]`` alone, as in release 1.1, every start beat
wrote pair 0, and a front end that abandoned occasions in quick succession
could hold pair 0 in every cycle.

Ingress writes two banks per beat, both of one pair. The map is a bijection
between (beat, word) and (bank, address) within a half, because ``b[1:0]`` is
recovered from the pair once ``r_h`` is known and ``b[2]`` from bank bit 2
once ``w`` and ``b[7]`` are known.

Since a stride is a multiple of four, every estimate of a resource lies in the
same lane, so ``w`` is fixed and consecutive estimates are ``d = s/4`` beats
apart (1 or 3). The rotation adds the same ``r_h`` to the pair of every
estimate of a resource, which changes neither the distinctness nor the
differences that the accesses below rely on.

- The load reads estimates ``4g`` to ``4g+3`` as group ``g``. They lie on
  beats ``b``, ``b+d``, ``b+2d`` and ``b+3d``, whose ``b[1:0]`` take four
  different values for ``d = 1`` and for ``d = 3``, so the four reads fall
  in four pairs.
- The cancellation write-back handles estimates ``k``, ``k+1``, ``k+128`` and
  ``k+129`` as one group, on beats ``b``, ``b+d``, ``b+128d`` and ``b+129d``.
  Adding ``128d`` keeps ``b[2:0]`` and flips ``b[7]``, so estimates ``k+128``
  and ``k+129`` lie in the partners (bank + 4) of the banks of ``k`` and
  ``k+1``. The group takes two whole pairs, ``P = (b + r_h) mod 4`` and
  ``P ± 1``. The next group is ``2d`` beats on, which moves both pairs by 2
  mod 4, so groups an odd number apart use disjoint banks. The write-back
  reads group ``n`` while it writes group ``n-3``, and each cycle's four
  reads and four writes fall in eight distinct banks.

Without the ``b[7]`` term, ``k`` and ``k+128`` would share a bank.
``scripts/bank_map_check.py`` checks every start tone, both strides and every
rotation, with the writes one and three groups behind the reads, and fails on
any repeated bank. It also runs ingress through sequences of whole, gapped,
back-to-back and abandoned occasions and fails if a pair is written twice
within four cycles. With ``--broken`` it drops the ``b[7]`` term, and with
``--broken rotation`` it takes the pair from ``b[1:0]`` alone, and each must
report conflicts.

Channels
--------

Banks ``p`` and ``p + 4`` form pair ``p`` (0 to 3), and the tone buffer is
built as four channels, one a pair, and a central part. Channel ``p`` is a
``tone_channel`` (instance ``u_tone_buffer.g_channel[p].u_channel``) that
holds bank ``p`` as ``g_bank[0]`` and bank ``p + 4`` as ``g_bank[1]``,
together with every register that handles their words:

- the channel station, which loads every beat of the tone bus and sets its
  valid bit only for the beats whose pair on the bus (``tone_bus_pair``) is
  ``p``,
- the bank write register, which also loads every cycle, puts word
  ``b[2] ^ b[7]`` of the beat on bank ``p`` and the other word on bank
  ``p + 4``, and writes the banks only when its valid bit is set,
- for each bank an access register, an in-flight register and a read
  register, with the read-modify-write adders of the write-back between the
  macro output and the read register.

The bank map makes a pair a closed unit. Ingress writes both banks of pair
``(b + r_h) mod 4`` in each beat, a load group reads one bank of each pair,
and each half of a write-back group takes both banks of one pair, so no bank
word has to leave its channel. The central part holds the load issue window, the group
slots, the read select, the write-back pair queues and the stall count.

The central part also keeps the rotation of the resource's half. It takes
``r_h`` of both halves from ``tone_ingress`` (``half_rotation``), loads the
one of ``res_half`` into ``rotation`` at ``res_start`` with the rest of the
descriptor, and adds it to ``b[1:0]`` of every estimate that a load reads or
a write-back writes. Which bank of the pair an estimate lies in does not
depend on the rotation, so the sort of a write-back half by bank is
unchanged.

For a load, the central part picks the reads from the window and sends each
channel the row and group slot of the reads of its banks. The word read passes
the adders unchanged, and the channel returns only the resource's tone of it
with its slot number. Each channel keeps its own copy of ``res_first_tone[0]``
(``part_sel``, loaded at ``res_start``), which selects the low or high 32 bits
of every word read.

For the write-back, the central part splits each group at the head of the
canceller's queue into two halves, one for each of its pairs. Half 0 holds
estimates ``k`` and ``k+128``, half 1 holds ``k+1`` and ``k+129``, and the
two estimates of a half lie in the two banks of one pair. The central part
sorts each half by bank, so a channel gets the row, correction and mask bit of
each of its banks and no lane decode. A group enters when both its pairs'
queues have room, and each channel takes its own half on its own, when the
banks that the half needs are free. The word read for an estimate passes
through ``y' = sat16(y - corr)`` on the resource's tone, so the read register
already holds the new word, which moves back into the access register and is
written (section "Bank conflicts").

.. list-table:: Signals of one channel
   :header-rows: 1

   * - signal
     - width
     - from
     - meaning
   * - ``tone_bus_write``, ``tone_bus_beat``, ``tone_bus_pair``,
       ``tone_bus_half``, ``tone_bus_data``
     - 1, 9, 2, 1, 128
     - station A
     - the tone bus (section "Signals between units")
   * - ``half``, ``word_sel``
     - 1, 1
     - central part
     - the resource's half and word (``res_first_tone[1]``)
   * - ``res_start``, ``res_odd_tone``
     - 1, 1
     - sequencer
     - the resource start and ``res_first_tone[0]``, kept as ``part_sel``
   * - ``load_issue``, ``load_row``, ``load_slot``
     - 2, 2 x 6, 2 x 2
     - central part
     - a load read for each bank, with its row and group slot
   * - ``wb_valid``, ``wb_mask``, ``wb_row``, ``wb_corr``
     - 1, 2, 2 x 6, 2 x 34
     - central part
     - the write-back half on offer to the pair, by bank (``g_bank[0]``
       first)
   * - ``load_done``, ``load_done_slot``, ``load_done_tone``
     - 2, 2 x 2, 2 x 32
     - channel
     - a load word of each bank, its group slot and the resource's tone in it
   * - ``load_free``
     - 2
     - channel
     - each bank can take a load read in this cycle
   * - ``wb_take``
     - 1
     - channel
     - the channel takes the half on offer in this cycle
   * - ``wb_idle``
     - 1
     - channel
     - no write-back access is left in the pair

That is 246 bits into a channel and 74 out of it. The channels sit in the tone
row, and the central part under it (section "Floorplan").

Bank conflicts
--------------

Ingress always wins a bank. A channel takes a read into a bank's access
register only when ingress leaves the pair free in the next cycle (the valid
bit of its channel station is clear), so no read is lost.

- A load read that meets an ingress write waits for that word only. The load
  reads out of order from a window of two groups (eight estimates) and
  restores the order in three group slots before the descrambler.
- A write-back write that meets an ingress write waits in its bank's access
  register, and that bank takes no new read meanwhile. A half's reads start
  only when every bank that it needs is free.

A bank's access register takes one request a cycle, a write-back word waiting
in the read register, a load read or a write-back read. A returning word must
never reach the read register while the word before it still waits there
behind an ingress write. Ingress is known one cycle ahead from the channel
station and two cycles ahead from the tone bus (the beat that the station
takes next), and a bank takes a new write-back read only when

- ingress leaves the pair free in the next cycle and the access register is
  free,
- with no word waiting in the read register, the bank does not already hold
  two write-back reads in its access and in-flight registers, or ingress
  leaves the pair free two cycles on,
- with a word waiting in the read register, nothing is in flight and, if the
  access register holds a write-back read, ingress leaves the pair free two
  cycles on.

A new read goes ahead of a waiting word, which then moves into the access
register in the next cycle, while the new read executes. Otherwise the waiting
word has the first claim, then a load read. Without the lookahead a bank that
had just met an ingress write would read twice and then idle a cycle, and
beats with gaps would cost about twice the bank cycles. ``wb_idle`` is formed
combinationally from the access, in-flight and read registers of every bank
and the pair queues. A load never meets a write-back, because the next
resource starts only when ``cancel_idle`` is high, and the canceller raises
it only after the 64th group has entered and ``wb_idle`` is high. The
``wb_read_register`` proof in ``tests/formal`` shows for one channel, with
free tone bus and offers, that a write-back read is never held in its access
register and that no word reaches a read register that still holds one.

Load under ingress
~~~~~~~~~~~~~~~~~~

The *lag* of load group ``g`` is the number of cycles by which it leaves the
tone buffer later than in the same load without ingress, where it leaves
``g`` cycles after the first. A load group reads one bank of each pair, and
ingress holds a pair for the cycle after each beat on it. Beats in order visit
the pairs in turn, so without a start beat no pair is held in two cycles
running and at most one of the four reads of a group waits in any cycle. The
window reads group ``g + 1`` while it finishes group ``g``, mostly on the
partner banks, and catches up such a wait in the next cycle. A cycle is lost
only where the window cannot read ahead: at the first two groups, which start
together, and where group ``g + 1`` needs the same banks as group ``g``
because ``b[7]`` changes between them (a load crosses beat 128, 256 or 384).
The group slots pass at most one group a cycle, so a lost cycle is never made
up and the lags only grow along a load.

Because ingress writes the pairs in turn (section "Tone bank map"), an early
start beat takes the next pair like any other beat, and a stream of start
beats is no different from beats at the full rate. Before the rotation, a
start beat right after a beat on pair 0 held that pair in two cycles running
and cost the load one more cycle, and the testbench measured a lag of three
with one such beat under the full rate.

We swept the load of ``tone_buffer`` and its channels alone in the simulator,
with the write-back idle, random start tones and both strides, against a
load without ingress. Every periodic pattern was run at every offset to
``res_start`` and with each of the four pairs first. The rows with start beats
were run with ``tone_ingress`` in front of the buffer, so that
``write_phase`` picks the pairs, at random offsets and rotations of the
loaded half.

.. list-table:: Largest lag found
   :header-rows: 1

   * - ingress
     - loads
     - lag
   * - none
     - 56
     - 0
   * - full rate
     - 4
     - 2
   * - periodic, period 2 to 8, every beat pattern and offset
     - 32,624
     - 2
   * - random gaps (0 to 60 %), no start beat
     - 400,000
     - 1
   * - periodic with one early start beat at any cycle of the load
     - 20,400
     - 1
   * - random gaps with a start beat every 2 to 33 beats
     - 4,000
     - 1
   * - a start beat in every cycle
     - 400
     - 1

The transform absorbs a lag of ``L = 3``, one cycle more than the largest lag
that the sweep found, so that the bound does not rest on the sweep alone
being complete. The transform absorbs it as follows.

- ``fft_load_ready`` rises ``L`` cycles before the slot that release 1.1
  used (section "Resource cycles"), so each group arrives ``L`` cycles ahead
  of its threshold slot while the previous resource is in forward stage 7.
  The tone buffer is idle then, because that resource is not cancelled.
- The groups wait in a queue of ``L + 1`` entries at the load input, and the
  head is written only in a threshold slot whose number is at least its own
  group number. A group with a lag of ``L`` or less still meets its own slot,
  and forward stage 0 starts at ``F0 + 576`` as without ingress.
- When the engine is idle (after a cancelled or captured resource, or the
  first resource of an occasion), the first group waits ``L`` cycles in the
  queue before it is written, and later groups follow without a gap. Such a
  resource ends its load ``L`` cycles later than in release 1.1, which is
  charged to the resource before it.

A lag above ``L`` still gives correct results. The writes then trail the
threshold reads by more slots, and the forward pass starts later.

Write-back acceptance
~~~~~~~~~~~~~~~~~~~~~

Each pair has a queue of two halves in the central part. A group at the head
of the canceller's queue enters when the queue of each pair that it needs has
room by the registered counts, so the canceller's queue never waits on a take
of the same cycle. A half without estimates needs no bank and is dropped as
the group enters, and a group without estimates enters at once. A channel is
offered the head of its queue, or the entering half while its queue is empty,
so that a half can be taken in the cycle in which its group enters. That
keeps the write-back as fast as in release 1.1 without ingress: its first
read comes in the cycle after the first group enters. The canceller's queue
releases a group when it has entered, and later groups go on entering while a
pair still holds an earlier half.

The half bus of a channel is 83 bits with its valid bit, and the take comes
back down. Where release 1.1 sent one group bus of 186 bits to all four
channels, two half buses (166 bits) now pass the middle of the row on each
side.

.. list-table:: Write-back state in the central part
   :header-rows: 1

   * - register
     - bits
     - contents
   * - pair queue entries
     - 4 x 2 x 82
     - mask, row and correction of each bank of a half
   * - ``pair_count``, ``pair_head``, ``pair_tail``
     - 4 x (2 + 1 + 1)
     - fill and pointers of each pair queue
   * - ``tail_cycles``, ``stall_cycle``
     - 3, 1
     - stall count (see below)

The take is exact to the cycle. A channel takes the half on offer in the
first cycle in which every bank that the half needs can take a new
write-back read by the rules of section "Bank conflicts"
(``wb_take = wb_valid & (~wb_mask[0] | rmw_free[0]) & (~wb_mask[1] |
rmw_free[1])``). A bank that the half does not need has no say, however busy
it is with the half before.

The testbench checks this rule from the tone-bank pins alone, so it holds the
RTL and both netlists to it. During each write-back it rebuilds the access,
in-flight and read registers of every bank from the pins: an ingress write of
a pair at edge ``c`` is that pair's bank write register in cycle ``c``, its
channel station in cycle ``c - 1`` and the tone bus in cycle ``c - 2``, and
a write-back read at edge ``c`` was taken in cycle ``c - 1``, because a
write-back read never waits in its access register (proof
``wb_read_register``). It then checks three things:

- the rebuilt registers give every write-back read and write at the edge at
  which the pins show it, and no access at any other;
- every take finds each bank that it reads free by the three rules of
  section "Bank conflicts";
- no half waits while it is on offer and every bank that it needs is free.

A half is on offer once the half before it in its pair has been taken and its
group has entered. Groups enter in order, at most one a cycle, and a half is
taken no earlier than its group enters, so a half taken in another pair in
cycle ``t`` whose lower estimate lies ``d`` estimates above this half's shows
that this half's group had entered by cycle ``t - floor(d/2)``. The check
judges only the cycles that this bound proves, so it never fails the RTL, and
it leaves out the cycles in which a half waits behind a group that has not
been seen to enter. A copy of the RTL in which a half also waits for the bank
that it does not need fails the ``cancel_worst`` and ``stall_count`` runs of
the testbench on this check (``make take-rule-bad``).

Cycles lost to ingress
~~~~~~~~~~~~~~~~~~~~~~

A write-back of ``G`` groups with estimates takes ``G + 3`` cycles without
ingress, from its first tone-bank read to its last write (``D0``, 67 for
N > 128). The canceller offers a group every cycle, each pair takes a half
every second cycle, and every bank reads and writes in turn, so the banks are
busy in every cycle after the first. The banks are therefore the limit with
or without ingress. Each cycle in which ingress writes a pair that still has
write-back work costs at least one cycle, and the acceptance is built so that
it costs little more.

Ingress takes the pairs in turn (section "Tone bank map"), so a pair is
written at most once in any four cycles. Each pair has 64 accesses to make
in a write-back of 64 groups with estimates, from the first read of its
first half to the last write of its last one, 66 cycles without ingress (the
even groups' pair from cycle 1 to 66, the odd groups' pair from cycle 2 to
67). Over a span that grows by ``E`` cycles a pair then sees at most
``ceil((66 + E) / 4)`` ingress writes, and the smallest ``E`` with
``E >= ceil((66 + E) / 4)`` is the bank-cycle bound of 22 cycles at the full
rate. The classes of pattern behave as follows:

- Full rate. Every pair is written once in four cycles. The loss is the bank
  bound, 22 cycles.
- Back-to-back occasions. Beat 511 and beat 0 fall on pairs 3 and 0, as any
  two beats in a row, so an occasion that follows another at once is the full
  rate, and a gap between them only removes writes. 22 cycles.
- Beats with gaps, periodic or random. A pattern with ``m`` beats in ``P``
  cycles writes each pair ``m/4P`` of the time, less than the full rate, so
  its bank count is smaller. The channel cannot always use the cycle next to
  an ingress write, because a write must wait three cycles for its read, and
  some patterns line the writes of a pair up with that wait. They lose up to
  three cycles more than the full rate.
- An occasion that starts during the write-back. The loss grows with the part
  of the write-back that meets ingress and is largest when the first beat
  comes just before the first read.
- Early start beats. A start beat takes the next pair in turn, like any
  written beat (section "Tone bank map"), so start beats in any number and
  any spacing are the full rate at most. Before the rotation, every start
  beat wrote pair 0, and a run of ``n`` of them in consecutive cycles cost a
  cycle each.
- Fewer estimates. With ``N <= 128`` only ``G = ceil(N/2)`` groups carry
  estimates, and each half needs one bank of its pair, so every bank is busy
  in half the cycles at most and absorbs most ingress writes. Between 129
  and 255 estimates the halves of the upper groups need one bank. Neither
  loses more than ``N = 256``.

We drove every class through the tone buffer and the canceller alone, each
write-back against the same one without ingress, with both strides and every
pair of the first group. Every run also compared the banks with those of the
run without ingress and checked the stall count of the write-back.

.. list-table:: Worst write-back loss by pattern class (cycles)
   :header-rows: 1

   * - class
     - runs
     - worst
     - pattern of the worst
   * - full rate
     - in the periodic runs
     - 22
     - a beat every cycle
   * - periodic, every pattern of period 2 to 8, every phase
     - 26,776
     - 25
     - six beats and a gap (period 7)
   * - occasion whose first beat falls 8 cycles before to 99 after the first
       group
     - 3,456
     - 23
     - three beats and a gap, first beat 8 cycles before the first group
   * - back-to-back occasions, 0 to 4 idle cycles between them, at 110
       offsets
     - 1,100
     - 22
     - no gap
   * - random gaps, 50% to 99% of the cycles
     - 3,000
     - 18
     - beats in half the cycles
   * - early start beat after each beat phase, at 100 offsets, with the
       pair taken from ``b[1:0]`` as in release 1.1
     - 800
     - 23
     - after a beat of pair 0, five cycles after the first group
   * - ``N`` of 1 to 4, 63, 64, 127 to 129
     - 864
     - 3
     - ``N = 127`` to 129 under six beats in eight cycles

The worst-case loss of a write-back in these runs is 25 cycles, 3 above the
bank bound. The runs above drove the write-back alone. The testbench's
``cancel_worst`` run measures whole cancelled resources, so its figures also
hold the three-cycle lead of the next load and the lag of that load's first
group (section "Load under ingress"). Its whole set (``make
cancel-worst-all``: 2,370 write-back and 2,211 load probes, with the rotation
of section "Tone bank map", start beats in every cycle for up to 60 cycles and
start beats every 2 to 33 beats among them) gave 499 extra cycles at worst,
under six beats and a gap, 13 inside the 512 budgeted, and no load above 576.
These figures rest on the patterns driven, not on a proof of the bound.

Stall count
~~~~~~~~~~~

``STALL_CYCLES`` counts the cycles that the load and the write-back lose to
ingress, from ``stall_cycle``, which the central part registers.

- The load loses each cycle in which the oldest group of its window cannot
  finish its reads because ingress writes one of its banks in the next
  cycle.
- The write-back loses each cycle in which a group that carries an estimate
  (a bit of ``wb_mask`` set) waits at the head of the canceller's queue and
  does not enter the pair queues. Once every such group has entered, it also
  loses each cycle from the fifth after the last of these entries in which a
  half is still queued or a write-back access is still left in the banks
  (``wb_idle`` low). ``tail_cycles`` counts the cycles since that entry, up
  to four.

A group that carries no estimate needs no bank and enters as soon as it is
offered. These groups come last, because estimate ``k`` of a group lies
below N whenever any of its estimates does. A write-back therefore has
``G = min(64, ceil(N/2))`` groups with estimates.

Without ingress the canceller offers one group a cycle, a group enters in
every cycle and its halves are taken at once, and the words of a group are
read in the cycle after it enters and written three cycles after that. A
write-back then runs for ``D0 = G + 3`` cycles from its first tone-bank read
to its last tone-bank write, both counted (67 for N > 128), and its last
write lands four cycles after its last entry. The first group with estimates
reaches the head of the canceller's queue in the same cycle ``s`` with or
without ingress, because the transform's stream does not see the tone
buffer before it. Under ingress the queue never runs dry between two entries,
because the inverse stream is only held back while the queue is full. The
count of a write-back is then its last write less ``s + G + 3``, which is
the same as

``D - D0 + W``

with ``D`` the same span under ingress and ``W`` the cycles for which
ingress holds back its first group before any read. For example, a
write-back of 64 groups whose first read is not held back and whose last
write lands 88 cycles after its first read (``D = 89``) adds 22. The first
half of a pair is taken as soon as ingress leaves the pair free in the next
cycle. A wait shows as a first write-back read that comes ``W`` cycles later
than in the same run without ingress. The testbench's ``stall_count`` run
checks the count of each write-back against this formula. The unit runs of
section "Write-back acceptance" checked it on about 38,000 write-backs,
among them ``N`` from 1 to 129, and found no difference.

The load's count is the same as in release 1.0. The load and the write-back
never overlap, because a load starts only when ``cancel_idle`` is high, so a
cycle is never counted twice.

The workload run of the testbench reports the cycles lost per occasion that
arrives during a load or a write-back in ``FIGURE ingress_stall_cycles``, and
leaves the resources that met ingress out of ``FIGURE cancel_cycles``.

.. list-table:: Measured in the testbench before the channel split (cycles)
   :header-rows: 1

   * - transfer
     - without ingress
     - under ingress bursts
   * - load, from ``res_start`` to the last group
     - 72
     - 73 at most
   * - write-back of 64 groups
     - 71
     - 127 to 162

Resource order and cancellation
===============================

When a half becomes full and the engine is free, the sequencer scans the map
and the filter history (one entry per cycle, 96 cycles, which is occasion
overhead and not part of a resource's cycles). For each group 1 to 15 it picks
a *leader*: among the valid, enabled entries of the occasion's layer in that
group that have ``cancel`` set and a valid history, the one with the largest
filtered RSRP (all 24 bits of ``F_rsrp``), the lower index on a tie. A group
with no such entry has no leader this occasion, so the first occasion after a
map change measures without cancellation.

The resources are then measured in this order:

1. every leader, in group order, each one cancelled;
2. every other valid, enabled entry of the occasion's layer, in index order,
   none cancelled.

The order and the cancel decision are fixed by the scan, so a change of
``enable``, ``layer``, ``group`` or ``cancel`` takes effect from the next
occasion. Each resource then starts from a copy of its entry, which the
sequencer takes when it requests that resource's reference, while the
previous resource is still being measured. A register write that lands after
the copy is handled as a write during the measurement (section "Layer-3
filter").

Reference sequence
==================

The pseudo-random sequence is the Gold sequence of TS 38.211, section 5.2.1,
with ``Nc = 1600``. For a resource measured on slot ``n_s`` and symbol ``l``,

``c_init = (2^10 * (14*n_s + l + 1) * (2*n_id + 1) + n_id) mod 2^31``

as in TS 38.211, section 7.4.1.5.2. Estimate ``i`` uses the QPSK symbol
``m = floor(start / s) + i``, whose bits are ``c(2m)`` and ``c(2m+1)``. We
take tone 0 of the occasion as subcarrier 0 of common resource block 0, so
``m' = floor(start / s)`` is the index ``m'`` of TS 38.211 for the first
estimate. The valid rule bounds ``m`` at 511, so the largest bit index used is
1023.

``seq_gen`` forms ``c_init`` in a small serial multiplier and then advances
both shift registers 32 positions a cycle, first over the ``1600 + 32q``
positions ahead of bit ``2m'`` (with ``q = floor(m'/16)``), then over 17
chunks that a shifter aligns to the even offset left over. ``ref_ready``
rises ``80 + q`` cycles after ``ref_request``, at most 111. That is 1 cycle to
latch the request, 11 to multiply (the division by 3 for stride 12 runs
alongside), 1 to load the registers, ``50 + q`` steps of 32 positions and 17
to generate. The sequencer raises ``ref_request`` 3 cycles after it reads
the resource's map entry, so the first resource of an occasion has its first
tone read exactly ``87 + q`` cycles after that map read, provided the report
FIFO has room. The testbench checks this figure.

``seq_gen`` holds two 512-bit reference registers. The next resource's
reference is generated while the one being cancelled is still read, and moves
into the active register at ``res_start``.

Estimates
=========

With ``a = 1 - 2c(2m)`` and ``b = 1 - 2c(2m+1)``, the descrambler forms
``y * (a - jb)``:

``e_re = a*y_i + b*y_q``, ``e_im = a*y_q - b*y_i``

which is the least-squares estimate scaled by the square root of 2. Each part
is 18-bit signed. Estimates ``i >= N`` are zero, so every resource loads 256
samples.

Transform
=========

Working format
--------------

A sample in the working buffer is complex, each part a 24-bit signed integer
with four fractional bits. A 64-bit word holds one sample, I in bits 23:0 and
Q in bits 55:32 (bits 31:24 and 63:56 carry the sign extension). A loaded
estimate is ``e << 4``. Twiddles are 24-bit signed with 22 fractional bits:
``W_re(k) = round(2^22 cos(2 pi k / 256))`` and
``W_im(k) = round(2^22 sin(2 pi k / 256))``, rounding half away from zero.
``W(k) = W_re(k) + j W_im(k)`` is the forward twiddle, and the inverse uses its
conjugate. The forward twiddles carry the positive sign because the front-end
FFT uses the usual negative one, so a path delayed by d taps lands at tap d.

``rnd(x, n)`` below is ``(x + 2^(n-1)) >>> n`` (round half up), and ``sat``
clips to the 24-bit range.

Forward transform
-----------------

The forward transform is a radix-2 decimation in frequency in eight stages
``s = 0`` to 7, natural order in and bit-reversed order out. Stage ``s`` has
span ``S = 128 >> s`` and pairs ``p`` and ``p + S`` for every ``p`` with
``p mod 2S < S``, with twiddle index ``k = (p mod S) << s``:

- ``A = rnd(x[p] + x[p+S], 1)``
- ``d = x[p] - x[p+S]`` (full precision)
- ``B_re = rnd(d_re*W_re(k) - d_im*W_im(k), 23)``
- ``B_im = rnd(d_re*W_im(k) + d_im*W_re(k), 23)``

so every stage scales by one half and the transform by 1/256. No saturation
is needed, since a part never exceeds ``2^20 * sqrt(2)``. After stage 7,
tap ``t`` is at address ``bitrev8(t)``.

Stage 7 has unit twiddles (``k = 0``), so ``B = rnd(d, 1)`` and its
multipliers are free. They square the one noise-window tap of each butterfly
for the noise sum, because exactly one of taps ``t`` and ``t + 128`` lies in
the window. The tap power is ``P_t = X_re^2 + X_im^2`` (unsigned, 48 bits).

Inverse transform
-----------------

The inverse is a radix-2 decimation in time, bit-reversed order in and natural
order out, without scaling. Stage ``s = 0`` to 7 has span ``S = 1 << s`` in
the bit-reversed address space and twiddle index ``k = (q mod S) << (7 - s)``.
With ``x_re`` and ``x_im`` the parts of ``x[q+S]`` and ``W`` the forward
twiddle,

- ``T_re = rnd(x_re*W_re(k) + x_im*W_im(k), 22)``
- ``T_im = rnd(x_im*W_re(k) - x_re*W_im(k), 22)``
- ``A = sat(x[q] + T)``, ``B = sat(x[q] - T)`` per part

which is ``T = x[q+S] * conj(W(k))``. The inverse of the forward output returns
``e << 4`` up to rounding. Stage 0 pairs taps ``t`` and ``t + 128``. After
thresholding at most one of the two is non-zero, so stage 0 only copies or
negates and is fused with stage 1. Stage 7 is not written back. Its outputs,
the reconstructed estimates ``k``, ``k+1``, ``k+128`` and ``k+129`` of each
cycle (two butterflies), stream to the canceller.

Working buffer
--------------

The working buffer holds the 256 samples of one resource in four banks of
``regfile_64x64``. Sample address ``a`` is placed at row ``a[5:0]`` of bank

``f(a) = a[1:0] ^ a[3:2] ^ a[5:4] ^ a[7:6]``

An even address bit moves the bank by ``01`` and an odd one by ``10``, so four
addresses that differ only in two bits of opposite parity lie in four distinct
banks. Every cycle below reads and writes such a set. The four addresses of
one row differ in ``a[7:6]``, so the map is a bijection.

Each cycle issues one slot of four words. Word ``2l + h`` is lane ``l``, half
``h``, and the two halves of a lane are the two inputs of its butterfly. The
slot count ``n`` (6 bits) fills the remaining address bits, its highest bit
into the highest free address bit.

.. list-table:: Read orders
   :header-rows: 1

   * - phase
     - half bit
     - lane bit
     - example
   * - load, forward stage 7, threshold pass, fused inverse stages 0 and 1
     - 0
     - 1
     - ``4n + 2l + h``
   * - forward stage ``s`` (0 to 6)
     - ``7 - s``
     - ``6 - s``
     - stage 2: ``{n[5:4], h, l, n[3:0]}``
   * - inverse stage ``s`` (2 to 6)
     - ``s``
     - ``s + 1``
     - stage 2: ``{n[5:2], l, h, n[1:0]}``
   * - inverse stage 7
     - 7
     - 0
     - ``2n + l + 128h``
   * - capture pass, one word
     -
     -
     - ``bitrev8(t)``, ``t`` = 0 to 255

The half bit is the span of the butterfly. Inverse stage 7 therefore hands the
canceller estimates ``k = 2n``, ``k + 1``, ``k + 128`` and ``k + 129``, with
``k`` ascending. The twiddle index of a lane comes from its even word, as
``(p << s) mod 128`` forward and ``(q << (7 - s)) mod 128`` inverse.

In forward stage 7 and in the passes that follow it, word ``4n + 2l`` holds
tap ``t = {l, bitrev6(n)}`` and word ``4n + 2l + 1`` holds tap ``t + 128``.
The threshold pass and the fused pass square the one signal tap of each such
pair, since at most one of ``t`` and ``t + 128`` is a signal tap.

Read after write
----------------

A word read in the slot presented at edge ``c`` is written at edge ``c + 7``.
A read presented at edge ``r`` is sampled at ``r + 1`` and returns the old
word when a write lands at that edge, so it sees the write only when
``r >= c + 7``.

Every order puts the top three bits of ``n`` into the three highest address
bits that are neither the half nor the lane bit. These lie in bits 7 to 3,
because only two bits are taken, so two consecutive phases share at least one
of them. That bit is 1 in the last eight slots of one phase and 0 in the first
eight of the next. No word of the last eight slots is therefore read in the
first eight of the next phase, and every word is read at least nine edges
after the slot that wrote it. The load counts as a phase with ``n`` equal to
the group number. Gaps in the load only move its writes earlier relative to
forward stage 0, which starts in the slot after the last group. Forward stage
0 may be issued one cycle before the last group leaves the load queue, because
that group joins the slot issued in the cycle before.

The threshold pass reads group ``n`` in the same slot in which the next load
writes it, and the load's write lands six edges after that read is sampled.
A group that ingress delayed is written in a later threshold slot, never an
earlier one, so its write still follows the read of its rows.

``scripts/wb_map_check.py`` replays an uncancelled, a captured and a cancelled
resource, with and without load gaps, and finds at least 15 edges between a
write and the read that needs it. It fails with ``--broken map`` and with
``--broken order``.

Pipeline
--------

.. list-table:: Working-buffer pipeline (edges after the slot's address edge)
   :header-rows: 1

   * - edge
     - register
     - contents
   * - 0
     - address
     - row and read enable of each bank, slot descriptor, twiddle index
   * - 1
     - macro output, twiddle
     - four words, and ``W(k)`` (``conj(W(k))`` in the inverse)
   * - 2
     - operands
     - three operand pairs per lane (``a + b`` times ``c``, ``a`` times
       ``d - c`` and ``b`` times ``c + d`` for ``(a + jb)(c + jd)``), or the
       parts of the tap to be squared, and ``rnd(x + y, 1)``. A load group
       joins here.
   * - 3
     - partial products
     - each product as ``a * b[23:12]`` and ``a * b[11:0]``
   * - 4
     - products
     - ``k1 - k3`` and ``k1 + k2`` with ``2^22`` (forward) or ``2^21``
       (inverse) added, or the power ``P``
   * - 5
     - outputs
     - ``A`` and ``B``, or ``x`` and ``T``, or the candidate tap, with the
       survivor bit and the noise sum
   * - 6
     - write register
     - data and row per bank, or the inverse or capture beat
   * - 7
     - macro
     - written

A refused inverse beat freezes edges 0 to 6 and the macro enables for one
cycle. The last noise-window power is summed at edge 5 of the last slot of
forward stage 7, which is the cycle in which the first threshold slot compares
its power with the threshold. The threshold pass therefore follows stage 7
without slack.

Resource cycles
---------------

.. list-table:: Phases of one resource
   :header-rows: 1

   * - phase
     - cycles
     - working-buffer traffic per cycle
   * - load
     - 64
     - 4 writes
   * - forward stages 0 to 7
     - 8 x 64
     - 4 reads, 4 writes
   * - threshold pass (uncancelled), overlapping the next load
     - 64
     - 4 reads
   * - fused inverse stages 0 and 1, then stages 2 to 7 (cancelled)
     - 7 x 64
     - 4 reads, 4 writes (stage 7 reads only)
   * - capture pass (captured)
     - 256
     - 1 read

.. list-table:: Uncancelled resource, from slot 0 of its forward stage 0 (``F0``)
   :header-rows: 1

   * - cycle
     - event
   * - ``F0 - 64`` to ``F0 - 1``
     - load, one group a slot
   * - ``F0 + 64s``
     - forward stage ``s``
   * - ``F0 + 500``
     - ``fft_load_ready`` rises (forward stage 7, slot 52)
   * - ``F0 + 501``
     - ``res_start`` of the next resource
   * - ``F0 + 509`` to ``F0 + 572``
     - the next load's groups arrive and wait in the load queue
   * - ``F0 + 512`` to ``F0 + 575``
     - threshold pass, with the next load's groups written in the same slots
   * - ``F0 + 576``
     - forward stage 0 of the next resource
   * - ``F0 + 581``
     - ``result_valid``

An uncancelled resource takes 64 + 512 = 576 cycles from the start of its load
to the start of the next, also when ingress delays the next load's groups by
up to three cycles (section "Load under ingress").

A cancelled resource runs the fused stage from ``F0 + 512`` and inverse stage
``s`` from ``F0 + 512 + 64(s - 1)``. Its beats leave six cycles after their
slots, and ``fft_load_ready`` rises when the last beat is taken. The first
group of the next resource arrives 9 cycles later, or later still if
``cancel_idle`` is not yet high, and waits three cycles in the load queue.
The transform adds 448 + 6 + 9 + 3 = 466 cycles to the uncancelled figure,
which leaves 46 for the canceller's
read-modify-write within the 512 cycles budgeted for a cancellation. Each
refused inverse beat adds one cycle.

A captured resource adds the 256-cycle capture pass plus 8, and the next
load's first group then waits ``L = 3`` cycles behind an idle engine, which
section "Load under ingress" charges to the resource before it. That is
256 + 8 + 3 = 267.
Captures are for inspection and are left out of the throughput figures.
Ingress collisions add stall cycles, which are counted apart in
``STALL_CYCLES``.

Noise floor, threshold and sums
===============================

Tap ``t`` is *signal* when ``t < D`` or ``t >= 256 - G``. The noise window is
the 128 taps ``128 - G <= t < 256 - G``. Since ``D + G <= 128``, the window
never touches a signal tap, and it ends a guard short of tap 255, where a path
at a fractional delay leaks (delay is cyclic).

- Noise sum ``Nsum``: the sum of ``P_t`` over the window (55 bits).
- Floor ``n = Nsum >> 7``.
- Threshold ``tau = n << threshold``.
- A signal tap *survives* when ``P_t > tau``. Every other tap is zeroed.
- ``rsrp_lin``: the sum of ``P_t - n`` over the survivors (56 bits, never
  negative because ``P_t > tau >= n``).

A path between two taps leaks into the taps on both sides of it, and because
the delay domain is cyclic, a path just after tap 0 leaks into the taps just
below 256. The guard keeps the nearest of them out of the noise window, but
the rest still raise the floor. A path whose power per tone is rho times the
noise, and which puts a share L of its tap energy into the window, raises the
floor by ``10 log10(1 + 2 rho L)`` dB. L is largest near half a tap of delay.

.. list-table:: Floor error for one path 20 dB above the noise (model, worst delay)
   :header-rows: 1

   * - G
     - stride 4, N = 256
     - stride 12, N = 171
   * - 0
     - 13.1 dB
     - 15.3 dB
   * - 4
     - 7.0 dB
     - 6.6 dB
   * - 8
     - 5.1 dB
     - 4.4 dB

These are the bounds that ``model/selftest.py`` checks on the case
``leak_half_tap``, with 1.0 dB added for the spread of a 128-tap floor
estimate (three standard deviations). G = 4 is the least guard we recommend.
L falls only as 1/G, so a longer guard buys little, and the bound holds for
``D <= 127 - 2G``. A taper of the estimates would bring the error under
0.1 dB but would have to be undone in the cancellation path, and is not built.

For an uncancelled resource the threshold pass reads every tap after stage 7,
in the order in which the next resource's load writes the working buffer, so
every tap is read before it is overwritten. For a cancelled resource the same
thresholding and sums are applied as the fused first inverse stage reads each
tap. ``threshold_unit`` sits inside ``fft_engine`` (instance ``u_threshold``)
and takes the powers from the butterfly multipliers.

dB conversion
=============

For an unsigned ``x > 0``, let ``e`` be the position of its leading one and
``f`` the eight bits below it (zero-padded when ``e < 8``). Then

``L(x) = 256*e + lut[f]``, with ``lut[f] = round(256 * log2(1 + f/256))``

is ``log2(x)`` in Q.8, and ``db(L) = (L*771 + 128) >>> 8`` converts a Q.8
log2 value to Q8.8 dB (771/256 is 10 log10 2 to 0.05%). ``L(0)`` is taken as 0.

- ``rsrp_now = db(L(rsrp_lin))`` saturated to 16 bits, or -32768 when
  ``rsrp_lin = 0``.
- ``sinr_now = db(L(rsrp_lin) - L(n) - 2048)`` saturated, or -32768 when
  ``rsrp_lin = 0``. The 2048 is ``log2(256)`` in Q.8, because the floor of a
  tap is 1/256 of the noise power per tone.

Layer-3 filter
==============

Each resource has a filter state of two signed Q8.16 values (``F_rsrp`` and
``F_sinr``, 24 bits each) in the history SRAM and a valid bit in flops. The
occasion's layer fields of ``KCOEF`` and ``KCOEF_SINR`` (4 bits each) are
taken when the sequencer starts the occasion's scan. The ``KCOEF`` code
filters ``F_rsrp`` and the ``KCOEF_SINR`` code ``F_sinr``, each giving the
filter coefficient ``k`` of TS 38.331 (section 5.5.3.2, "Layer 3
filtering") with
``a = 2^(-k/4) = 2^(-(k>>2)) * c[k & 3]`` and
``c = {32768, 27554, 23170, 19484}`` (Q1.15).

The network sends ``k`` from the enumeration ``FilterCoefficient`` (fc0 to
fc9, fc11, fc13, fc15, fc17 and fc19). Every value that fits in four bits
keeps its own code, and fc17 and fc19 take two codes that the network never
sends. Both registers use the same table:

.. list-table::
   :header-rows: 1

   * - field code
     - ``k``
   * - 0 to 11, 13, 15
     - the code (code 10 is not in the enumeration and gives ``k = 10``)
   * - 12
     - 17
   * - 14
     - 19

We chose this over the enumeration's index because a driver of release 2.1
keeps every code it already writes, and only fc17 and fc19, which release
2.1 could not filter with, are new. It also keeps the arithmetic of release 2.1 for every
other code, which the metal-only change of release 2.2 needs.

For ``k = 17`` and ``19`` the shift would be 19. Both ``c[1]`` and ``c[3]``
are even, and ``rnd(x * c, 19) = rnd(x * (c/2), 18)`` exactly, so codes 12 and
14 use ``c/2`` (13777 and 9742) with the shift of ``k >> 2 = 3`` that codes 12
to 15 already have. For example, with ``Mx - F = 1000`` code 12 steps by
``rnd(1000 * 13777, 18) = 53``, where release 2.1 stepped by
``rnd(1000 * 32768, 18) = 125`` (``k = 12``).

For a measurement ``M`` (Q8.8) and ``Mx = M << 8``:

- valid clear: ``F = Mx``, valid is set and the report has ``first`` set;
- valid set: ``F = F + rnd((Mx - F) * c[k&3], 15 + (k>>2))``, with ``k``
  from the table above.

A measurement with ``rsrp_lin = 0`` (no surviving tap) never updates F or the
valid bit, so a missed detection does not drag the filter down. It is
reported with the unchanged F when valid is set. When valid is clear it is
reported with ``first`` set and with ``rsrp_now`` and both filtered fields at
-32768.

The history SRAM word is ``{16'b0, F_sinr[23:0], F_rsrp[23:0]}``.

The filter runs the RSRP pass and then the SINR pass through one
shift-and-add multiply. In each pass's preparation state (``F_PREP``) it
loads the code of that field into the 4-bit register ``filter_k``, so the
coefficient table and the rounding select start at a flop, as with the one
code of release 3.0. For example, with ``KCOEF`` field 4 and ``KCOEF_SINR``
field 12 on the occasion's layer, ``F_rsrp`` steps with ``k = 4`` and
``F_sinr`` with ``k = 17``.

The report carries ``rnd(F, 8)`` saturated to 16 bits. A core reset clears
every valid bit. A register write to either half of a map entry clears that
entry's valid bit. If the write lands between the copy of the entry for a
measurement and the filter update of its result, the measurement still
reports, with ``first`` set and ``F = M``, but leaves the history unwritten
and the valid bit clear.

Cancellation
============

For a cancelled resource the inverse stream gives reconstructed estimates
``h`` (Q.4) for ``i < N``. The canceller remodulates them with the resource's
reference, and the channels subtract them from the tones in place:

- ``z_re = a*h_re - b*h_im``, ``z_im = a*h_im + b*h_re``
- ``y' = sat16(y - rnd(z, 5))`` per part

(``/2`` undoes the descrambler's factor and ``>> 4`` the fractional bits.)
Each cycle reads four words and writes four words, in eight distinct banks.
The next resource's load starts once the last write has landed.

Capture
=======

Software arms a capture for one resource through ``CAPTURE``. The next
uncancelled measurement of that resource writes every thresholded tap (zero
or survivor) into the tap store at address ``t``, as the word
``{sext8(im), im[23:0], sext8(re), re[23:0]}``. The store is then full and
is not written again until software arms a capture anew, so a readback
shows one resource of one occasion. A cancelled measurement leaves the
capture armed.

The tap store takes one word a cycle, so a captured measurement runs its
threshold pass at one tap a cycle (the capture pass) and the next load waits
for it. A register read of the tap store waits for a capture pass in
progress.

The sequencer keeps the capture state in three bits beside
``capture_resource``. ``capture_armed`` is set by a ``CAPTURE`` write with
``arm`` set, and ``capture_started`` is set at the edge at which the armed
resource starts (``res_start`` with ``res_capture``). ``capture_full`` is set,
with the other two cleared, at the edge at which a result arrives while
``capture_started`` is set and its index (``result_tag[15:9]``) equals
``capture_resource``. Only the result of the resource that started the
capture does that, and any other result leaves the state as it is. A capture
pass, for the purpose of the rules below, runs from that start to that
result. In a capture pass the result arrives at the edge at which tap 255
reaches the tap store.

A ``CAPTURE`` write is carried out at one ``clk`` edge, and it always wins
over a pass that is running or starting at that edge:

- The write clears ``capture_started``. If a pass was running, no tap that
  reaches the tap store from that edge on is written, and its result does
  not set ``full``. Taps written before the edge stay in the store.
- If the armed resource starts at the same edge, it is measured with its
  capture pass, but the pass writes nothing.
- If the result arrives at the same edge, the write also stops tap 255,
  which reaches the store at that edge. The store then holds taps 0 to 254 of
  the pass, and ``full`` stays clear.

Every ``CAPTURE`` write sets ``capture_resource`` to bits 6:0 of the write.
With ``arm`` set it also sets ``capture_armed`` and clears ``capture_full``.
With ``arm`` clear it leaves both as they are. A write with ``arm`` clear
during a pass therefore keeps the capture armed, now for the resource
written, and a later measurement of that resource is captured whole. After a
pass has set ``full``, the same write changes only the resource field that
``CAPTURE`` reads back, although the store still holds the taps of the
resource captured before.

The transform still runs a pass that no longer writes, so the resource takes
as long as a captured one. ``full`` is therefore only set by a pass that has
written all 256 taps since its start.

The canceller writes a tap only while ``capture_live`` is high, which the
sequencer forms as ``capture_started`` without a ``CAPTURE`` write in the
same cycle. The last taps of a pass reach the tap store up to six cycles
after ``fft_load_ready`` rises, when the next resource can already have
started. If a write has just stopped the pass and re-armed the capture for
that next resource, ``capture_live`` is high again for those taps. The
canceller therefore also keeps ``capture_open``, which is set by tap 0 of a
pass while ``capture_live`` is high and cleared while it is low, and writes
tap 1 to 255 only while both are high.

For example, resource 3 is captured and its pass runs when software writes
``CAPTURE`` with ``arm`` set for resource 4, the next resource. The write
stops the pass of resource 3 at its edge and arms resource 4. Resource 4
starts while the last taps of resource 3 are still on their way and sets
``capture_started`` again, but ``capture_open`` stays clear until tap 0 of
resource 4, so those taps are not written. The result of resource 3 carries
index 3 and leaves the state alone. The pass of resource 4 then writes all
256 taps, and its result sets ``full``. Until that pass overwrites them, the
store holds the taps of resource 3 written before the edge of the write, and
after it the 256 taps of resource 4.

Fixed latencies
===============

.. list-table:: Tone ingress (edges after the port register samples the beat)
   :header-rows: 1

   * - edge
     - register
     - contents
   * - 0
     - port register
     - ``tone_valid``, ``tone_data``, ``tone_tag``
   * - 1
     - station A
     - data, and the occasion decision (write, beat, pair, half, last beat)
   * - 2
     - channel station (every channel)
     - data, word order, half and row of every beat, with the valid bit set
       only in the channel of the beat's pair. The valid bit keeps new reads out of both
       banks of the pair (``load_free`` and ``rmw_free`` low).
   * - 3
     - bank write register (every channel)
     - address and word of both banks of the pair, and the write enable from
       the station's valid bit
   * - 4
     - macro write
     - the half turns full if this was beat 511

.. list-table:: Load (cycles after the one in which ``res_start`` is high)
   :header-rows: 1

   * - cycle
     - step
   * - 1
     - window decode
   * - 2
     - read issue
   * - 3
     - macro read
   * - 4
     - read register
   * - 5
     - group slot
   * - 6
     - ``desc_tones``
   * - 7
     - descrambler
   * - 8
     - ``load_valid`` high

The timing of the reference is in section "Reference sequence", and that of
the working-buffer pipeline and of a resource under "Transform".

Units
=====

One module per file in ``rtl/``. The cell counts are the plan's estimates and
those of the synthesized netlists of releases 1.1, 2.0, 2.1 and 3.0, flat counts
without the macros or the spare cells.

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - cells, plan
     - release 1.1
     - release 2.0
     - release 2.1
     - release 3.0
   * - ``tone_ingress``
     - port register, station A and the tone bus, occasion ownership, the
       count of written beats and the rotation of each half, overrun and
       framing counts
     - 3,000
     - 590
     - 606
     - 582
     - 579
   * - ``tone_buffer``
     - load issue window and group slots, read select, write-back pair queues
       and half sort, stall count, and the four channels
     - 3,500
     - 13,583
     - 15,721
     - 13,334
     - 13,370
   * - ``tone_channel``
     - one pair of tone banks with its channel station, bank write register,
       and the access, in-flight and read registers and read-modify-write
       adders of each bank, inside ``tone_buffer``
     - in ``tone_buffer``
     - about 2,320 each
     - about 2,340 each
     - not counted apart
     - not counted apart
   * - ``seq_gen``
     - ``c_init``, Gold sequence at 32 positions a cycle, two reference
       registers
     - 3,500
     - 3,226
     - 3,083
     - 2,460
     - 2,478
   * - ``descrambler``
     - ``y * (a - jb)`` for four tones a cycle
     - 1,500
     - 1,284
     - 1,304
     - 1,332
     - 1,416
   * - ``fft_engine``
     - working buffer and its bank map, load queue, butterflies and tap
       powers, twiddle ROM, load, forward, inverse, threshold pass and
       capture pass
     - 20,000
     - 23,642 with ``threshold_unit``
     - 24,985 with ``threshold_unit``
     - 21,819 with ``threshold_unit``
     - 24,060 with ``threshold_unit``
   * - ``threshold_unit``
     - noise sum, floor, threshold, survivors and ``rsrp_lin``, inside
       ``fft_engine``
     - 3,000
     - in ``fft_engine``
     - in ``fft_engine``
     - in ``fft_engine``
     - in ``fft_engine``
   * - ``canceller``
     - remodulation of the inverse stream into corrections, the write-back
       queue, tap store
     - 4,000
     - 3,843
     - 3,800
     - 3,055
     - 3,446
   * - ``l3_filter``
     - dB conversion, filter, history SRAM and valid bits
     - 3,500
     - 3,670
     - 3,640
     - 3,099
     - 3,146
   * - ``report_if``
     - report FIFO, valid/ready port register
     - 1,000
     - 1,926
     - 1,989
     - 1,006
     - 1,008
   * - ``sequencer``
     - resource map SRAM, scan and order, resource starts, half release,
       core-side registers and counters, capture arming, clock gate enables,
       the enable hold and the core half of the register handshake
     - 3,000
     - 4,834
     - 4,627
     - 3,490
     - 3,476
   * - ``reg_if``
     - register file in ``ctrl_clk``, the ``ctrl_clk`` half of the handshake
     - 2,000
     - 310
     - 309
     - 293
     - 292
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - ICG, two-flop synchronizer, reset synchronizer followed by two flops
     - 3,000 with the wrappers
     - 15
     - 15
     - 15
     - 15
   * - ``sram_256x64``, ``sram_128x64``, ``regfile_64x64``
     - macro wrappers
     - in the row above
     -
     -
     -
     -
   * - top level
     - cells that synthesis leaves outside the units
     -
     - 1,061
     - 979
     - 595
     - 602
   * - total
     -
     - 51,000
     - 57,984
     - 61,058
     - 51,080
     - 53,888

Release 2.0 synthesizes to 61,058 cells and 12,177 registers, 3,074 cells
or 5.3% more than release 1.1. The write-back's pair queues and half sort add
2,138 cells to the tone buffer (eight queue entries of 82 flops, the bank
sort of each group and the offer select of each pair), and the load queue
adds 1,343 to the transform (four entries of 144 flops and the slot logic).
The other units moved by a few hundred cells either way, mostly synthesis
noise. A queue of three load groups would save about 300 cells but leave no
cycle above the largest lag found (section "Load under ingress"). Against
the planned size of about 50,000 cells the design is 22% over. Most of the
excess is in the tone buffer, 15,721 cells against 3,500, because each of its
four channels keeps about 650 flops (section "Channel density") and the
central part holds the load window, the group slots and the pair queues. The
split of ``tone_buffer`` into channels comes from a synthesis of an earlier
2.0 snapshot and is approximate. The cells are 16.6% LVT, 76.9% RVT and 6.5%
SLVT.

Release 2.1 synthesizes to 51,080 cells with the same 12,177 registers,
9,978 cells or 16.3% fewer than release 2.0. The clock gates that synthesis
infers for the enable registers (section "Clock gates") replace the feedback
multiplexers of 9,186 register bits with 630 gates, which takes the most
from the units with the most enable registers: the transform, the tone
buffer, the sequencer and the report FIFO. The 19 SRAM clock gates sit in the
units that hold their macros. The cells are 21.0% LVT, 70.7% RVT and 8.4%
SLVT, and the synthesized area is 15,704.4 um2 with the macros.

Release 3.0 synthesizes release 2.2's RTL for 832 ps to 53,888 cells with
the same 12,177 registers, 2,808 cells or 5.5% more than release 2.1 for
1,000 ps, and 15,943.0 um2 with the macros. Most of the growth is in the
transform (2,241 cells), whose multipliers and read selects are mapped into
more and faster cells, and the canceller (391). The filter's coefficient
select of release 2.2 adds about 50 cells. The cells are 25.6% LVT, 59.4% RVT
and 15.1% SLVT.

The locked limits allow at most 100,000 cells. That figure is a ceiling at
twice the planned size and not the size target.

Synthesis runs at high effort. For the same RTL it gives 16,119.5 um2
(macros included) against 16,406 um2 at the default effort, and the outline
needs the smaller figure (section "Outline"). Release 2.0 gives 16,712.0 um2
on the same outline, which it keeps.

Signals between units
---------------------

All run on ``clk`` unless noted, and most are registered at the sender.
``rst`` is the core reset, active high, synchronous.

Resource start (``sequencer`` to ``seq_gen``, ``tone_buffer``, ``fft_engine``
and ``canceller``). ``res_start`` is a one-cycle pulse with the descriptor
held from that cycle until the next ``res_start``:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``res_start``
     - 1
     - the load of this resource starts in the next cycle
   * - ``res_half``
     - 1
     - tone-buffer half of the occasion
   * - ``res_first_tone``
     - 11
     - ``start`` field
   * - ``res_stride12``
     - 1
     - ``stride`` field
   * - ``res_count``
     - 9
     - N, 1 to 256
   * - ``res_delay``
     - 8
     - D, 1 to 128
   * - ``res_guard``
     - 6
     - G
   * - ``res_threshold``
     - 3
     - threshold shift
   * - ``res_cancel``
     - 1
     - this resource is cancelled
   * - ``res_capture``
     - 1
     - this resource is captured (never with ``res_cancel``)
   * - ``res_tag``
     - 16
     - ``{index[6:0], layer[2:0], cancelled, occasion[3:0], 1'b0}``, echoed
       with the result

Reference (``sequencer`` and ``seq_gen``). The reference is requested ahead of
the start. ``ref_request`` is a one-cycle pulse with ``ref_n_id`` (10),
``ref_slot`` (8), ``ref_symbol`` (4), ``ref_first_tone`` (11) and
``ref_stride12`` (1) held until ``ref_ready`` rises. ``ref_ready`` stays high
until the next ``res_start``, which hands the newest reference to the
resource being started. ``ref_busy`` is high while a reference is generated.
``ref_active`` (512) holds the reference of the started resource for the
descrambler and the canceller until the next ``res_start``, bits ``2i`` and
``2i+1`` being ``c(2m)`` and ``c(2m+1)`` of estimate ``i``. ``seq_gen`` raises
``ref_ready`` for the next resource meanwhile.

The sequencer raises ``res_start`` only when ``ref_ready``,
``fft_load_ready`` and ``cancel_idle`` are high and the report FIFO has
room for one more report beyond those in flight.

Tone bus (``tone_ingress`` to the four channels of ``tone_buffer``). Station
A drives ``tone_bus_write`` (1, a beat to write), ``tone_bus_beat`` (9, the
beat number ``b``), ``tone_bus_pair`` (2, the pair of the beat, which is
``write_phase``), ``tone_bus_half`` (1) and ``tone_bus_data`` (128, the beat
as it came in on ``tone_data``), 141 bits in all. Every channel station loads
every beat and sets its valid bit for the beats whose pair is its channel
number, and each channel forms the bank addresses itself.

Rotation (``tone_ingress`` to ``tone_buffer``). ``half_rotation`` (2 x 2,
half 0 in the low bits) holds ``r_h`` of each half, loaded at the edge at
which a start beat takes the half. It is stable while the half is filling or
full, so the central part reads it at ``res_start``.

Load read (``tone_buffer`` to ``descrambler``). ``desc_valid`` marks a group
on ``desc_tones`` (4 x 32, tones in the format of ``tone_data``, estimate
``4g`` in the low bits, zero for ``i >= N``). ``desc_group`` (6) names the
group that leaves next, so that the descrambler registers its eight reference
bits at the same edge as the tones.

Load stream (``descrambler`` to ``fft_engine``). ``load_valid`` marks a
group, and ``load_data`` holds estimates ``4g`` to ``4g+3`` of group ``g`` in
order, each ``{im[17:0], re[17:0]}`` with estimate ``4g`` in the low bits.
Groups arrive in order 0 to 63, with gaps while the tone buffer waits on
ingress, and estimates ``i >= N`` are zero. The transform holds up to four
groups in its load queue (section "Load under ingress").

``fft_load_ready`` is registered and is high when the transform can take a
``res_start`` in the next cycle or later, so the first group can arrive
9 cycles after it rises.

Result (``fft_engine`` to ``l3_filter``). ``result_valid`` pulse with
``result_rsrp`` (56, ``rsrp_lin``), ``result_floor`` (50, ``n``
zero-extended) and ``result_tag`` (16).

Inverse stream (``fft_engine`` to ``canceller``). ``inverse_valid`` and
``inverse_ready`` (valid/ready), ``inverse_index`` (8, the estimate ``k`` of
the group, whose four estimates are ``k``, ``k+1``, ``k+128``, ``k+129``) and
``inverse_data`` (4 x ``{im[23:0], re[23:0]}``, ``k`` in the low bits).
``cancel_idle`` is low from ``res_start`` of a cancelled resource until its
last tone-buffer write has landed.

Write-back (``canceller`` and ``tone_buffer``). ``wb_valid`` and ``wb_ready``
(valid/ready, ``wb_ready`` combinational) pass one group into the pair queues
of the tone buffer from the head of the
canceller's two-entry queue with ``wb_tone`` (4 x 11, the tone of each
estimate), ``wb_mask`` (4, the estimates below N) and ``wb_corr``
(4 x ``{im[16:0], re[16:0]}``, the correction ``rnd(z, 5)``). The tone
buffer sends each channel the half of its pair, and the channel subtracts the
correction itself (section "Channels"). ``wb_idle`` is high when no half is
queued and no write-back access is left in the banks.

Capture stream (``fft_engine`` to ``canceller``). ``capture_valid``,
``capture_tap`` (8) and ``capture_data`` (``{im[23:0], re[23:0]}``), one tap a
cycle during the capture pass. ``fft_load_ready`` rises when the last tap is
issued, six cycles before it leaves. ``capture_live`` (``sequencer`` to
``canceller``) allows the tap store writes (section "Capture").

Occasions (``tone_ingress`` to ``sequencer``). ``half_full`` (2),
``half_filling`` (2), ``half_older`` (1, the half that filled first when both
are full), ``half_layer`` (2 x 3), ``half_slot`` (2 x 8), ``half_symbol``
(2 x 4). The sequencer answers with ``half_release`` (2, one-cycle pulses)
and ``ingress_enable``. ``occasion_accepted``, ``occasion_overrun`` and
``occasion_frame_error`` are one-cycle pulses for the counters, and
``accepted_half`` (1) is the half taken, valid with ``occasion_accepted``.

Tap-store reads (``sequencer`` to ``canceller``). ``tap_read`` is held with
``tap_address`` (8) until ``tap_read_done`` pulses with ``tap_data`` (64).

History (``sequencer`` and ``l3_filter``). During the scan ``scan_read`` and
``scan_index`` (7) read one entry a cycle, and ``scan_rsrp`` (24) and
``scan_history_valid`` follow one cycle later. A register read holds
``hist_read`` with ``hist_index`` (7) until ``hist_read_done`` pulses with
``hist_data`` (64) and ``hist_valid``. ``hist_busy`` is high while a read
is in the filter's read flops, which also holds after a register reset has
dropped ``hist_read``. ``filter_k_rsrp`` and
``filter_k_sinr`` (4 each) are the occasion's coefficient codes, which
section "Layer-3 filter" turns into ``k``.
``map_write`` with ``map_write_index`` (7) pulses for every register write
to a map entry, and ``entry_copy`` with ``entry_copy_index``
(7) when an entry is copied for a measurement. ``filter_busy`` is high while
a result is being filtered.

Reports (``l3_filter``, ``report_if`` and ``sequencer``). ``report_push``
pulses with ``report_word`` (64). ``report_pop`` pulses when a report moves
from the FIFO to the port register and ``report_sent`` when one leaves
through the port.

Stall count (``tone_buffer`` to ``sequencer``). ``stall_cycle`` is high in
the cycle after each cycle that ``STALL_CYCLES`` counts (section "Bank
conflicts").

Register crossing (``reg_if`` and ``sequencer``). ``cross_req``,
``cross_we``, ``cross_addr`` (12) and ``cross_wdata`` (32) come from
``ctrl_clk``, and ``cross_ack`` and ``cross_rdata`` (32) go back from
``clk``, as a four-phase handshake. ``cfg_enable`` passes a ``sync_2ff`` in
the sequencer. ``cfg_kcoef`` and ``cfg_kcoef_sinr`` (32 each) are sampled
directly, under the software rule of *Wildebeest-MEAS interface*, section
"Register map". ``reg_if`` also
takes ``rst_early`` from ``u_rst_ctrl``, and the sequencer ``rst_early``
from ``u_rst_handshake`` and ``reg_if``'s ``rst`` through a ``sync_2ff``
(section "Clocks and resets").

Floorplan
=========

The block is one rectangle, 1.5 times as wide as it is tall. The eight tone
banks stand in a row along the north edge (the tone row), and everything else
sits in the main field below it. The tone input and the reports enter and
leave on the north edge, the register port, clocks, resets and scan on the
south edge. Signals route on M1 to M7, and M8 and M9 carry only power.

The banks of the row face each other in pairs across channels of rows, and
each channel opens south into the main field. The traffic between the banks
and the rest of the block therefore runs north and south, on M3, M5 and M7,
and the bank words stay in the channels (section "Channels"). The first
floorplan put the banks in three columns along the west edge. There only M6
could cross them, and the 52% outline did not route (run record r04).

We still keep the memories to one side, for the same reason as the floorplan
in *Buffering strategy and floorplan optimization for feedthroughs in a
partition*, section "Everything to the side". The placer gets one large
rectangle of rows in the main field, and the bus stations are placed by rule
instead of depending on where the memories fall.

The figures below come from the synthesis and floorplan of the frozen
netlist (run r08).

Outline
-------

The outline comes from the macro area and the standard-cell area at a starting
utilization of 52%. With ``A_macro`` the macro area, ``A_cell`` the cell area
of the synthesized netlist, ``u = 0.52``, the core margin ``m = 2.16 um`` and
the die height ``H``, the core must hold

``(1.5 H - 2m) (H - 2m) = (A_macro + A_cell) / u``

so ``H`` is the positive root of
``1.5 H^2 - 5m H + 4m^2 - (A_macro + A_cell) / u = 0``. ``H`` is rounded up to
0.54 um (two rows) and the width is ``1.5 H``. The margin of 2.16 um keeps the
core corner on the row, site and M4 track grids.

.. list-table:: Macro area
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``fakeram_256x64``
     - 9
     - 16.72 x 42.00
     - 6,320.2
   * - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.00
     - 936.3
   * - ``fakeram7_128x64``
     - 2
     - 16.72 x 21.60
     - 722.3
   * - total
     - 15
     -
     - 7,978.8

The tone row sets a least core width. Four pairs, each of two banks, two
halos and 14 um of channel rows, need

``4 x (2 x 16.72 + 2 x 2 + 14) = 205.76 um``

of core, so the die is at least 205.76 + 2 x 2.16 = 210.08 um wide, and
210.60 x 140.40 um once its height is rounded. Up to about 6,600 um2 of cells
the row, and not the area, sets the outline.

.. list-table:: Outline against the cell area at 52%
   :header-rows: 1

   * - cells (um2)
     - die (um)
     - die area (um2)
   * - 6,600 or less
     - 210.60 x 140.40 (tone row)
     - 29,568
   * - 7,000
     - 213.84 x 142.56
     - 30,485
   * - 8,000
     - 220.32 x 146.88
     - 32,361
   * - 8,322.5 (frozen netlist)
     - 222.75 x 148.50
     - 33,078
   * - 8,519.9 (largest under the ceiling)
     - 223.56 x 149.04
     - 33,319
   * - 9,000
     - 226.80 x 151.20
     - 34,292

The die area must not exceed 33,320 um2. The frozen netlist has 8,322.5 um2
of standard cells by the floorplan stage's count, before the scan swap, and
with the macros it needs a core of

``(8,322.5 + 7,978.8) / 0.52 = 31,348.6 um2``

The root is ``H = 148.17 um``, which rounds up to a die of
222.75 x 148.50 um = 33,078 um2 (core 218.43 x 144.18 um, 51.8% used).
Because the height moves in steps of 0.54 um, this outline holds for any
netlist whose cells still fit its core at 52%:

``A_cell <= u W_core H_core - A_macro``

``= 0.52 x 218.43 x 144.18 - 7,978.8 = 16,376.5 - 7,978.8 = 8,397.6 um2``

(rounded down), 75 um2 above the frozen netlist. The next step of the height
gives 223.56 x 149.04 um = 33,319 um2 (core 219.24 x 144.72 um), the last
outline under the ceiling. It holds cells up to

``0.52 x 219.24 x 144.72 - 7,978.8 = 16,498.8 - 7,978.8 = 8,519.9 um2``

(rounded down), so the frozen netlist keeps 8,519.9 - 8,322.5 = 197.4 um2 of
headroom under the ceiling. A larger netlist moves the die to
224.37 x 149.58 um (33,561 um2), over the limit. At the default effort,
synthesis reports 286.5 um2 more for the same RTL (16,406 against
16,119.5 um2 with the macros), which would take the cells past that point.

The floorplan stage computes the outline from the netlist it reads unless the
Makefile sets ``DIE_AREA``. At RTL freeze the outline is fixed from the frozen
netlist, 222.75 x 148.50 um, and written into the Makefile as ``DIE_AREA``.
It never grows after that.

Note that the netlist is measured before the scan swap, which turns every flop
into its ``SDFH`` twin. ``SDFHx1`` (1.35 x 0.27 um, 0.365 um2) over
``DFFHQNx1`` (1.08 x 0.27 um, 0.292 um2) adds 0.073 um2 a flop, about
808 um2 for the 11,070 flops of the frozen netlist, and repair and hold
buffers add more. The 52% leaves room for both. At the frozen outline the
rows outside the macros and their halos come to 21,413 um2 (1,468,687 sites
of 0.054 x 0.27 um), so the cells start at (8,322.5 + 808) / 21,413 = 43% of
them after the scan swap. A ratio of 1.5 and an area overhead well above 20%
are also where *Profiling FPGA floor-planning effects on timing closure*,
section "Submodule Floor-planning Guidelines", found timing least sensitive to
the region's shape.

Tone row
--------

Every pin of a ``fakeram_256x64`` is on one M4 edge, under an obstruction of
M1 to M4 over the whole macro, so a bank can only be reached from the side its
pins face. From the bottom of each macro the edge carries the read data (0.05
to 18.2 um), the write data (19.1 to 37.3 um), and the address, ``we_in``,
``ce_in`` and ``clk`` (41.7 um).

The row holds the eight tone banks in four pairs across the full core width.
Pair ``p`` has bank ``p`` on its west side, mirrored (MY) so that its pins
face east, and bank ``p + 4`` on its east side (R0), with its pins facing
west. The rows between them form channel ``p``, which holds ``tone_channel``
``p`` (section "Channels"). Neighbouring pairs stand back to back, so banks
``p + 4`` and ``p + 1`` touch and their halos overlap. The bottom edges of
the banks sit on the 2.16 um grid from the core corner, which keeps their M4
pins on track. In x the banks follow the pair pitch and are off that grid.

.. list-table:: Tone row at the frozen outline (x in um, every bank from y = 95.04 to 137.04 um)
   :header-rows: 1

   * - pair
     - west bank, MY
     - channel rows
     - east bank, R0
   * - 0
     - bank 0 at 2.16
     - 20.88 to 38.00
     - bank 4 at 40.00
   * - 1
     - bank 1 at 56.72
     - 75.44 to 92.56
     - bank 5 at 94.56
   * - 2
     - bank 2 at 111.28
     - 130.00 to 147.11
     - bank 6 at 149.11
   * - 3
     - bank 3 at 165.83
     - 184.55 to 201.67
     - bank 7 at 203.67

Each pair takes a quarter of the core width, and its channel gets what the
banks and halos leave, snapped down to the 0.054 um site:

``w_channel = W_core / 4 - 2 x 16.72 - 2 x 2 = 218.43 / 4 - 37.44 = 17.17 um``

which snaps to 17.12 um (317 sites). The pair pitch is then
2 x 16.72 + 2 x 2 + 17.12 = 54.56 um, and 0.20 um is left at the east core
edge. At the least width above the channels have exactly 14 um.

Above the row, a strip of at least 24 rows (6.48 um) runs along the north core
edge. The row's bottom is the highest point on the 2.16 um grid that leaves
room for the strip and the top halo:

``y_row = 2.16 + 2.16 floor((H_core - 6.48 - 2 - 42) / 2.16)``

``= 2.16 + 2.16 floor(93.70 / 2.16) = 2.16 + 92.88 = 95.04 um``

The banks end at 137.04 um, their halo at 139.04 um and the core at
146.34 um, so the strip is 7.30 um (27 rows). The row with its two halos and
the strip takes 2 + 42 + 2 + 7.30 = 53.30 um, and the main field keeps
144.18 - 53.30 = 90.88 um of the core height.

The strip holds the tone port register and station A under the tone pins,
with the occasion state of ``tone_ingress``. That is about 340 flops (145 in
the port register, 140 in station A, 53 for the occasions and the last-beat
pipeline), 123 um2 as ``SDFHx1``, and 145 input buffers (11 um2), in the
83 x 7.30 = 606 um2 of strip under the tone pins, about 22%.

Tracks in the strip
~~~~~~~~~~~~~~~~~~~

The tone bus runs along the strip from station A to the heads of the four
channels, on the horizontal layers:

- M4, at a pitch of 0.048 um: 7.30 / 0.048 = 152 tracks,
- M6, at a pitch of 0.064 um: 7.30 / 0.064 = 114 tracks, less about 12 under
  the one pair of M6 straps that falls in the strip (at y = 143.07 and
  143.46 um), so 102.

That makes 254 tracks. The busiest cut is just east of station A, where the
tone bus to channels 1 to 3 (141 bits), at most 72 bits from the port register
to station A and a few control bits pass, about 217 nets or 85% of the strip.
That is too full for a strip whose cells also need M4, so the tone bus may
leave the strip and run on M6 over the banks, which block only M1 to M4. The
row's 42 um hold 656 M6 tracks, 571 after 13% for the straps, so strip and
row together offer 825 horizontal tracks to about 250 nets (the tone bus and
the jog of the report pins, section "Pins"). The bus plan measurement reports
the layers that the routed tone bus takes (section "Holding the routed design
to the plan").

Tone bus timing
~~~~~~~~~~~~~~~

The tone path has four edges (section "Fixed latencies"), and each stage must
fit one cycle. The longest stage is station A to the channel station of
channel 3. With station A at the middle of the tone pins (x = 44.64 um, in the
strip at y = 142.69 um) and the channel station at the head of channel 3
(x = 193.11 um, y = 137.04 um), it is

``L = (193.11 - 44.64) + (142.69 - 137.04) = 148.47 + 5.65 = 154 um``

long. One BUFx6f would drive it on M6 in 81 ps, but the far end would see
102 ps of slew, so a second repeater stands mid-way and the wire takes
2 x 48.5 = 97 ps (section "Wire and repeaters"). Against the cycle, with the
flop's clock to output of 84.6 ps and its setup of 26 ps:

``required = 1000 - 30 (uncertainty) - 70 (skew and derates) - 26 = 874 ps``

``arrival = 1.05 x (84.6 + 97.1) = 191 ps``

which leaves 683 ps. Channels 0, 1 and 2 are 21, 45 and 100 um from station
A. The width of the row therefore costs the tone path no edge.

Channel density
~~~~~~~~~~~~~~~

Counted from the RTL, a channel holds 653 flops:

.. list-table:: Flops of one channel
   :header-rows: 1

   * - register
     - flops
     - contents
   * - channel station
     - 137
     - 128 data, 6 row, half, word order, valid
   * - bank write register
     - 137
     - two words of 64, 6 row, half, word order, valid
   * - ``part_sel``
     - 1
     - the resource's tone in the word
   * - access, per bank
     - 73
     - 64 data, 6 row, valid, write, load
   * - in-flight, per bank
     - 42
     - 34 correction or slot, 6 row, valid, load
   * - read, per bank
     - 74
     - 64 data, 6 row, 2 slot, valid, load

The three registers of a bank make 189 flops. The channel station and the
bank write register load every cycle, and only their valid bits follow the
pair's beats. A load enable on the station would cost about 76 um2 in the
four channels, which the outline does not leave.

The logic adds about 1,100 bits of select (the word order 128, the macro
inputs 148, the tone halves 128, the access register's three sources 280, the
write-back's lane pick 240, saturation and word merge 192) and 72 bits of
subtraction, and each of the 148 SRAM inputs needs five hold buffers at the
fast corner (section "Clock tree"). With ``SDFHx1`` for the flops, ``AO22x1``
for a select bit, ``FAx1`` for an adder bit and ``HB1xp67`` for the hold
buffers:

``653 x 0.365 + 1,100 x 0.131 + 72 x 0.204 + 148 x 5 x 0.058``

``= 238 + 144 + 15 + 43 = 440 um2``

in ``17.12 x 42 = 719 um2`` of channel rows beside the banks, or 61%, where
the block's rows as a whole start at 43%. These are estimates. Synthesis of
the same RTL at medium effort gives about 2,490 cells a channel. At the least
channel of 14 um (588 um2) the same cells would fill 75%.

Above the placement's target density the placer moves the surplus out of the
channel. At the flow's target density of 0.45 a channel keeps
0.45 x 719 = 324 um2, so about 116 um2 of its cells, a quarter, are expected
to leave it. The banks close the channel on both sides and the strip is
narrow, so the surplus goes south into the main field under the channel,
where the channel's group slots are. The channels open on the main field for
that reason. A bank register that moves there lengthens only its stage at the
bank pins, and those stages have 440 ps or more to spare (section "Stage
budgets"). Each 20 um further away costs them about 13 ps on M4. The
placement and routed runs report the cell density of each channel
(``make channel-density``).

Main field
----------

The main field is the 218.43 x 90.88 um of core below the row's halo. The
working buffer is a 2 x 2 group of ``fakeregfile_64x64`` in its middle, two
columns back to back with the pins facing out (the west pair in R0, the east
pair in MY). The butterfly lanes sit on either side, so no working-buffer wire
is longer than about 30 um. The group's two rows are 28.08 um apart (28 um
rounded up to the 2.16 um grid), and the group is centred in the field's
height.

The tap store stands on the south edge west of the middle, facing east to the
canceller and the register path. The resource map stands on the south edge
east of the middle, facing west to the sequencer and ``reg_if`` by the
register pins. The filter history stands on the east edge at 30% of the
field's height, facing west to the filter. The tap store and the map stand
24 um clear of the working buffer.

.. list-table:: Main field at the frozen outline (lower left corner)
   :header-rows: 1

   * - macro
     - orientation
     - x, y (um)
     - pins face
   * - working buffer banks 0 and 1
     - R0
     - 103.04, 19.44 and 47.52
     - west
   * - working buffer banks 2 and 3
     - MY
     - 111.40, 19.44 and 47.52
     - east
   * - tap store
     - MY
     - 62.32, 2.16
     - east
   * - resource map
     - R0
     - 143.75, 2.16
     - west
   * - filter history
     - R0
     - 203.87, 30.24
     - west

The central part of the tone buffer sits along the top of the field, under the
row. Each channel's group slots are under its own channel, and the read
select, the load issue window and the write-back acceptance under the middle
of the row (x = 111.40 um), above the descrambler and the canceller's queue
head. The report FIFO and the report port register sit in the north-east
corner, under bank 7.

Pins
----

The north edge carries two groups of pins on M5 at a pitch of 0.576 um. The
tone group (``tone_valid``, ``tone_tag``, then ``tone_data``) starts 1 um
inside the west core edge, so its 145 pins span 144 x 0.576 = 82.9 um, from
x = 3.17 to 86.11 um, over pairs 0 and 1. After a gap the report group
(``rpt_valid``, ``rpt_ready``, ``rpt_data``) ends 1 um inside the east core
edge, so its 66 pins span 37.4 um, from x = 182.16 to 219.60 um, from the
east edge of bank 3 over channel 3 and bank 7. The order within each group is
the front end's and is held as a table. Pin positions and their timing are
given in *Wildebeest-MEAS integration notes*, sections "Ports" and "Timing at
the ports".

The front end interleaves ``tone_data`` by lane, so bit ``j`` and bit
``j + 64`` are two pins apart. These two are exactly the inputs of the word
select of bank bit ``j`` in the bank write register (the word of a bank is
lanes 0 and 1 or lanes 2 and 3), so the order holds no hazard for the banks.
What remains is spatial, because 128 bits spread over 83 um of edge must reach
four channels spread over the full width. Station A and the channel stations
take that up (section "Tone bus timing").

The report port register sits at the top of the main field under bank 7
(x = 212.03 um, y = 91 um). Its wires run up on M5 and M7 over bank 7, its
halos and the strip (2 + 42 + 2 + 7.30 = 53.30 um), and those to the 38 pins
west of bank 7 jog west in the strip. The farthest pin is

``L = (148.50 - 91.0) + (212.03 - 182.16) = 57.5 + 29.9 = 87 um``

away. On M5 that is one BUFx6f segment of 58.8 ps, and the port buffer driving
10 fF adds 54.8 ps, so

``arrival = 1.05 x (84.6 + 58.8 + 54.8) = 208 ps``

The port delays of ``clk`` count from the clock at the register whose arrival
is nearest the mean of the tree, with the tree propagated (*Wildebeest-MEAS
integration notes*, section "Timing at the ports"). The insertion up to the
report port register therefore counts against the 450 ps output delay only by
its distance from that mean, at most 30 ps by the tree targets (section
"Clock tree"), and by the 5% derates on the launch and reference clock paths.
At the insertion measured in run record r09, 203 ps with the port
registers 8.6 ps from the mean, that is 8.6 + 0.1 x 203 = 29 ps, which the
70 ps clock allowance of the stage budgets covers. The stage then has

``required = 832 - 30 - 70 - 450 = 282 ps``

With the report port register in the strip at the report pins, that stage
has 100 ps to spare and ``rpt_ready`` 21 ps, both by the plan (section
"Stage budgets").

The south edge carries the clocks and resets within 4 um of the middle of the
core (x = 111.40 um), under the working buffer, and the register port just
east of them, from x = 117.40 to 141.76 um, towards the resource map. The scan
stitch cuts the ``clk`` flops by x into 15 groups of equal size, one a chain,
and each chain runs north through the west half of its group and back south
through the east half. The ``ctrl_clk`` flops form chain 15. Every south pin
stands where release 1.0 put it, from the table ``flow/south_pins.csv`` that
``scripts/south_pins.py`` writes from release 1.0's LEF, so each chain starts
at the flop of its group nearest its ``scan_in`` and ends at the one nearest
its ``scan_out``. In release 2.0 the chain ends lie 2.5 to 13.5 um from their
pins (run record r16). Once the clock tree stands, the flops between the two
ends of each chain are put in a new order, leaf buffer by leaf buffer, so that
a link joins two flops of the same leaf wherever it can (section "Clock
tree"). Each chain keeps its flops and its ends.

In functional mode the scan pins of the ``clk`` chains keep 0.1 ns of input
and output delay, because the tester holds them still. Those of chain 15
(``scan_in[15]`` and ``scan_out[15]``) run on ``ctrl_clk`` and get the register
port's 2.0 ns, which the sign-off configuration holds them to. Since every chain starts beside its
``scan_in``, the wire to the first flop's SI is short, unlike the chain of run
record r06 that started far from its pin.

Halos, channels and rows
------------------------

- Every macro has a 2 um halo on all sides.
- A channel between two macros is at least 8 um wide, or the macros abut (the
  back-to-back banks of neighbouring pairs, and the two columns of the working
  buffer), so that their halos overlap. A gap narrower than two halos counts
  as abutting, because it holds no row.
- The bottom edge of every macro lies on the 2.16 um grid from the core
  corner, which keeps the M4 pins on track. The x positions are not on that
  grid.
- A tone channel keeps at least 14 um of rows (section "Outline").
- No row shorter than 14 um is kept beside a macro, because such a piece gets
  no tap cell.
- Repeaters and bus registers stand only in rows (the channels, the strip and
  the main field), never over a macro.
- M1 to M4 run only outside the macros. M5 to M7 also cross them.

Power grid
----------

.. list-table:: Grid layers
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - job
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps over the rows, and across the macros' M4 supply stripes
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps joining M6 to M8
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - mesh
   * - M9
     - vertical
     - 1.6
     - 10.8
     - mesh, and the supply pins along the full length of every strap

M6 and M8 both run horizontally, so nothing crosses between them directly.
The M7 straps are what joins the upper mesh to the lower grid. The macros
connect through the M5 straps where these cross their M4 stripes (56 VDD
stripes in a ``fakeram_256x64``, so three M5 straps make about 170 crossings a
macro).

Above M6 the default via arrays break the cut spacing (V7 cuts of 0.032 um
need 0.046 um between them, V8 cuts of 0.04 um need 0.057 um), so the grid
uses cut pitches of 0.34 x 0.08 um for V6, 0.078 um for V7 and 0.114 um for
V8.

The straps take about 6% of the M5 tracks, 13% of M6 and 11% of M7, and these
come out of the signal budget before the buses are planned.

Static IR drop must stay within 2% of the supply on each rail, which is
14 mV at the typical corner of 0.7 V where it is judged. For the load we count
3 mW for each single-port macro and 2 mW for each 1R1W, 41 mW in all and
24 mW of it in the tone row. These figures rest on abstract SRAM models and
are estimates. The cells' power comes from the workload run's activity. A
first-order sum along the path from the M9 pins down through the via arrays
and straps to one bank gives about 3 mV on each rail, most of it in the V5 and
V6 arrays and the M6 straps, so the grid pitches are set by routing and not by
IR. This too is an estimate until the sign-off analysis runs.

Clock tree
==========

``clk`` has one tree from its pin at the middle of the south edge, under the
working buffer. Its sinks are 10,948 of the 11,070 registers of the frozen
netlist, the three unit clock gates and the 19 SRAM clock gates (nine tone
and tap banks, two for each working-buffer bank, the resource map and the
history).
``ctrl_clk`` has a tree of its own over ``reg_if`` and its reset
synchronizer (122 flops) near the register pins. The two clocks are
asynchronous and every crossing path is bounded by a maximum delay that
ignores clock latency, so the trees are never balanced against each other.

.. list-table:: Tree targets at the slow corner
   :header-rows: 1

   * - clock
     - insertion
     - skew
     - port registers
   * - ``clk``
     - 300 ps at most
     - 40 ps at most
     - within 30 ps of the mean arrival, at every corner
   * - ``ctrl_clk``
     - 200 ps at most
     - 30 ps at most
     - within 30 ps of the mean arrival, at every corner

Clock pins must see a slew of 60 ps at most at the typical corner. Clock nets
route on M4 to M7 and are estimated on M5 before routing, because the
platform's default clock wire resistance is more than twice that of M5.

The SRAM clock pins sit behind their clock gates, and the gates end up as
leaves of the register tree. The tree builder, left alone, gives each gate a
branch of its own with a different insertion, and the difference turns into
hold buffers at every SRAM input. The clock tree stage therefore takes the
gates' clock pins off before it builds the tree. Afterwards it drives each
gate from the net that drives the leaf buffer of the flops nearest the SRAM
clock pin, so that the gate stands in for a leaf buffer there, and places it
just outside the halo on the side the pins face. The gate is sized to
``ICGx8DC_ASAP7_75t_SL``, which drives the 25 fF of the pin in about a leaf
buffer's delay (26 ps at the slow corner, against 43 ps for the ``x4``).
Trials with the ``x2`` gave the pin 86 ps of slew at the typical corner, and
with the ``x4`` the pins came 5 to 20 ps after the flops of their leaf.

Most flops sit behind a gate that synthesis inferred (section "Clock
gates"), one gate delay below their leaf buffer, so an SRAM gate at the
leaf's input can still reach its pin early. Once the tree is timed, a gate
whose pin comes earlier than the mean of the flops within 15 um by more than
half the leaf buffer's delay is moved to the leaf buffer's output. In the
release layout this moved the history's gate, whose pin came 27.9 ps before
its 216 neighbours.

The tree builder aims at 20 ps of skew, and the routed repair evens the
routed tree out towards 30 ps, because routing added up to 25 ps to the
30 ps that the builder reached with a 30 ps aim. The project's check of the
final layout reads the skew over every register and SRAM clock pin, the
gated branches included.

The builder balances the flops but not the gates below them, and at 832 ps
a few branches came out late. In the first layout at that period (run
record r29) the working-buffer bank SRAM pins were 25 to 35 ps after the
mean of all sinks, as were six flops behind an inferred gate whose leaf
buffer drove only that gate, and the routed skew was 48 ps. The clock tree
stage therefore looks for late branches once the SRAM gates are placed, in
two rounds. A sink more than 20 ps after the mean has its leaf buffer (the
one that drives it or its gate) resized to ``BUFx12f``, and a late SRAM
gate is moved one level up, to the input net of the buffer that drives it.
A gate that the step before moved below its leaf is left there. In the
release layout this resized nine leaf buffers and moved four SRAM gates,
and the routed skew came to 30.0 ps. A moved SRAM gate is clocked about
26 ps earlier, which its enable loses, and the gating checks at sign-off
cover that.

Every sink of a clock lies behind the buffers from its pin down to the
tree's first branch, so their delay adds to the insertion and none to the
skew. The clock tree stage therefore gives these trunk buffers the largest
tree cell, ``BUFx12f``. In the first layout of release 3.1.1 (run r42) the
builder had left a ``BUFx4`` there, which took 51 ps to drive two branches
60 um away, and the insertion came out at 305.9 ps.

The three unit gates (``u_gate_transform``, ``u_gate_reference``,
``u_gate_filter``) are placed at the centre of the registers they drive, and
the tree is built through them. The working-buffer banks sit behind
``u_gate_transform`` and the history behind ``u_gate_filter``. Because a gate
is clocked earlier than its flops by the depth of the tree below it (about
150 ps), its enable has that much less than a cycle. The enables must
therefore come from flops near the gate.

The gates that synthesis adds sit among their own registers and drive them
directly or through one or two buffers, so each is clocked only its own
delay (about 30 ps) ahead of its flops. The tree builder never copies a
gate, because the equivalence check would then have to pair the copies.

Hold at the SRAM inputs is the tightest hold check in the block. The SRAM
views are typical only and ask for 50 ps of hold at every corner, which the
constraints raise by the 10% derate of a typical-only view to 55 ps, while a
scan flop at the fast corner gives about 36 ps from clock to output. With
10 ps of hold uncertainty and the skew, each SRAM input needs five hold
buffers at the fast corner. That is about 5,500 ``HB1xp67`` on some 1,100
inputs, or 320 um2. Those of the tone banks land in the channels, 43 um2 in
each, which is 17 um2 more than three buffers an input would take, and they
are counted in the channel density above. At the slow corner the five
buffers add about 150 ps to every path into an SRAM, which the stage budgets
allow for. These figures rest on the typical-only SRAM views and are
estimates.

A scan link has no logic between its two flops, so it meets hold only while
the capturing flop is clocked after the launching one by less than the
clock-to-output delay, less the hold time and the 10 ps of uncertainty. Two
flops on the same leaf buffer are clocked within a few picoseconds of each
other, and two on different leaves up to the skew of the tree apart. The
stitch orders the chains before the tree exists, and in release 2.0 a third of
the 12,179 links joined two leaves and took most of the hold buffers outside
the SRAM inputs. The clock tree stage therefore re-orders each chain once the
tree is built. Within a chain the flops of the first flop's leaf come first
and those of the last flop's leaf last, the other leaves follow in a loop by
their centre (north through the west half, back south through the east half),
and each leaf is walked from flop to nearest flop. In the first layout that
did so, 526 links joined two leaves where the stitch had left 4,061, and
``build/cts/scan_order.rpt`` gives the count for each chain.

Hold is repaired to zero slack until the design is routed, and the routed
repair then keeps 10 ps in hand at both corners. The margin covers the
difference between the flow's extraction and sign-off's at the fast corner
(up to 2.4 ps), because the uncertainty and the SRAM derate are already in
the constraints. Release 2.1 kept 5 ps, which left 5.2 ps at sign-off in the
first layout at 832 ps (r29). Release 2.2's +7.4 ps is the floor that the
speed grade must keep, so the margin was raised to 10 ps.

In scan shift both clocks run at 100 MHz through the same trees, with
``scan_en`` at 1 opening every clock gate. ``scan_en`` gets a buffer tree of
its own, because it reaches every flop and gate.

Bus plan
========

Four buses cross the block: the tone input from the north pins to the channel
stations and the eight tone banks, the tone-buffer read from the channels to
the descrambler, the canceller write-back from the canceller's queue head to
the channels, and the reports from the report port register to the north-east
pins. Each runs through fixed stations, each stage between stations fits one
cycle at the slow corner, and the routed design is measured against this
section.

The wire and repeater tables in this section are printed by
``scripts/bus_plan.py plan --rst`` from the kit's files. Rerun it when a cell
choice changes. The stage budgets use the same figures with the stage lengths
at the frozen outline, 222.75 x 148.50 um.

Wire and repeaters
------------------

The kit has one RC set, which we use at every corner. For each layer we take
the larger of the flow's per-layer RC (correlated from routed designs) and
that of a dense bus from the extraction rules, with neighbours at the least
spacing on both sides and the layers above and below filled. The dense
bus has the higher capacitance on every layer (18 to 62% above the flow's), and
the two resistances agree within 13%.

.. list-table:: Wire RC, the kit's one set taken at the slow corner (per um)
   :header-rows: 1

   * - layer
     - direction
     - pitch (um)
     - r (ohm)
     - c (fF)
   * - M4
     - horizontal
     - 0.048
     - 20.3
     - 0.224
   * - M5
     - vertical
     - 0.048
     - 19.3
     - 0.227
   * - M6
     - horizontal
     - 0.064
     - 11.9
     - 0.217
   * - M7
     - vertical
     - 0.064
     - 12.5
     - 0.238

A repeater is modelled by a straight line through its LVT delay table at the
slow corner (0.63 V, 100 C) for a 40 ps input slew and loads up to 50 fF,
which gives an intrinsic delay ``d0`` and a drive resistance ``Rd`` (the worse
of rise and fall).

.. list-table:: Repeaters, LVT at the slow corner
   :header-rows: 1

   * - cell
     - intrinsic (ps)
     - drive (kohm)
     - input (fF)
   * - BUFx4
     - 39.0
     - 1.32
     - 0.53
   * - BUFx6f
     - 26.3
     - 0.88
     - 1.16
   * - BUFx12f
     - 25.9
     - 0.48
     - 2.26

A segment of length ``L`` driven by a repeater into the next one costs

``t(L) = d0 + Rd (c L + Cin) + 0.38 r c L^2 + 0.69 r L Cin``

which is least per um at ``L_opt = sqrt((d0 + Rd Cin) / (0.38 r c))``. The
longest run is the length at which the far-end slew of a BUFx6f segment
reaches 100 ps, a tenth of the cycle. We take that slew as the driver's table
slew at the segment's load, added in quadrature to ``ln 9`` times the wire's
own Elmore delay. This
is the same reasoning as the drive-distance estimate in *Buffering strategy
and floorplan optimization for feedthroughs in a partition*, section
"Everything to the side", done with the kit's numbers.

.. list-table:: Repeater spacing: optimal spacing (um) and delay (ps/um)
   :header-rows: 1

   * - layer
     - BUFx4
     - BUFx6f
     - BUFx12f
     - longest run with BUFx6f (um)
   * - M4
     - 152, 0.83
     - 126, 0.65
     - 125, 0.57
     - 121
   * - M5
     - 155, 0.82
     - 128, 0.64
     - 127, 0.56
     - 122
   * - M6
     - 202, 0.68
     - 167, 0.53
     - 166, 0.45
     - 151
   * - M7
     - 187, 0.74
     - 155, 0.57
     - 154, 0.48
     - 140

For example, M6 carries the tone bus along the north edge with 11.9 ohm/um and
0.217 fF/um, so a BUFx6f every 167 um costs 0.53 ps/um. The 154 um from
station A to the head of channel 3 would take 81 ps from one BUFx6f, but its
far end would see 102 ps of slew, so it needs one repeater mid-way (97 ps in
all). Either way the wire costs a tenth of the cycle. The four-cycle tone
latency (section "Fixed latencies") is therefore not set by wire delay. It
comes from the front end's timing contract and the bank write select, and the
stations keep every stage short enough to need at most two repeaters between
its two registers.

We plan with BUFx6f. It has about a fifth less delay per um than BUFx4 for
43% more area, while BUFx12f gains only 15% more for twice the input load and
80% more area. Fewer, stronger stages were also the faster choice at the slow
corners in *Buffering strategy
and floorplan optimization for feedthroughs in a partition*, section "Timing
results". The longest run allowed is 121 um wherever M4 can carry the bus, and
the repair stage must use it as its maximum wire length.

Buses, stations and layers
--------------------------

.. list-table::
   :header-rows: 1

   * - bus
     - path
     - stations
     - layers
     - longest stage
   * - tone input
     - north pins to the channel stations and the eight tone banks
     - port register and station A in the strip under the tone pins, a
       channel station at the head of each channel, bank write registers
       beside each bank's write pins
     - M4 and M6 along the strip, M6 over the banks, M5 and M7 down into the
       channels
     - station A to the channel station of channel 3, 154 um
   * - tone-buffer read
     - channels to the descrambler
     - read registers beside each bank's read pins, group slots under each
       channel, read select and descrambler input register under the middle
       of the row
     - M3, M5 and M7 south out of the channels, M4 and M6 under the row
     - load issue from the channels to the window and back, 261 um
   * - canceller write-back
     - canceller's queue head to the channels
     - queue head register, bank access registers with the read-modify-write
       adders in the channels
     - M4 and M6 along the top of the main field, M5 and M7 up the channels
     - acceptance from the channels to the central part and back, 261 um
   * - reports
     - report port register to the north-east pins
     - FIFO entries and report port register in the north-east of the main
       field
     - M5 and M7 up over bank 7, M4 and M6 in the strip for the pins west of
       it
     - report port register to the farthest pin, 87 um

The tone bus is one broadcast from station A to the four channel stations, so
each of its 141 bits is one net, with its repeaters, to four sinks. Every
channel station loads every beat, and its valid bit marks the beats of its
own pair. From the station on, the tone data stays in its channel.

The read-modify-write adders stand between the bank output and the read
register of each bank, so the words of the write-back never leave their
channel either. Only the channel's write-back half (83 bits with its valid
bit), the load issues (18 bits) and four resource bits go up a channel, and
only the two estimates of the load (35 bits each), the take of the half and
the status bits come down.

The resource bits are broadcasts to all four channels, and each half bus runs
from the central part along the top of the main field to the foot of its own
channel and up it. Two half buses pass the middle of the row on each side,
166 bits where release 1.1's broadcast group bus had 186. A repeater stands
at the foot of each channel, so no run is longer than the 87 um from the
central part to the foot of channel 0 or 3, and the rise to the access
registers (44 um) is driven on its own.

The load issue and the write-back take are the two round trips of the plan.
For the load, a channel's free bits come from its station and access
registers at the head of the channel and run down to the central part under
the middle of the row, and the issue goes back up to the access registers of
every channel in the same cycle. For the write-back, the half on offer goes
up and the channel's take comes back down to its pair queue in the same
cycle. In run r17 the worst path of this loop keeps 124 ps (canceller
write-back bus, ``runs/r17_bus_plan.txt``).

Stage budgets
-------------

Every stage has one cycle of 832 ps less 30 ps of setup uncertainty and a
clock allowance of 70 ps (40 ps of skew, and 10% of a 300 ps insertion for the
late launch and early capture derates). The capturing flop's setup is 26 ps
(SDFHx2), or 55 ps at an SRAM (50 ps with its 10% derate). The launch is
85 ps from a flop or 218 ps from an SRAM, and every delay on the way is late
derated by 5% (10% for the SRAM).

- ``required = 832 - 30 - 70 - setup``, less the port delay for a port
  stage (400 ps for the tone input, 450 ps for the reports)
- ``arrival = 1.05 (clock to output + wire + logic)``, with ``1.10 x 218 ps``
  in place of the first term for an SRAM launch, and with the BUFx2 port
  buffer at a pin added (31 ps at an input, 55 ps at an output driving 10 fF)

The length is the worst Manhattan distance between the planned places of the
stage's two ends at the frozen outline:

- port register and station A in the strip (y = 142.69 um), station A at the
  middle of the tone pins (x = 44.64 um),
- channel stations and access registers at the head of each channel
  (y = 137.04 um for the station, up to the control pins at 136.74 um for the
  access registers), bank write registers and read registers beside their
  pins, 2 um of halo and half the channel from the pin edge,
- group slots under their channel (y = 92 um), and the read select, the
  descrambler input register, the load issue window, the write-back
  acceptance and the canceller's queue head under the middle of the row
  (x = 111.40 um, y = 88 um),
- report FIFO under bank 7 (x = 212.03 um, y = 91 um), and the report port
  register in the strip at the middle of the report pins (y = 142.69 um),
  where placement puts it. With the port register under bank 7 the
  ``rpt_ready`` stage came 6 ps short at 832 ps.

The wire column includes its repeaters, the first of which stands beside the
launching register. No run is longer than 121 um on a bus that M4 can
carry, so the two round trips (261 um) take three repeaters and the queue
head stage (131 um) takes two, the second of them the branch repeater at the
foot of the channel. The logic column is a planning allowance: 40 ps for a 2:1
select, 60 ps for the read selects, 100 ps for the FIFO read select, 150 ps for
the read-modify-write adder (tone select, 18-bit subtraction, saturation and
word merge, on every read), 160 ps for the report port's load decision and its
fan-out, 250 ps for the load issue decision and for the write-back acceptance
with the channel's lane decode, and 150 ps for the five hold buffers at every
SRAM input (section "Clock tree"). Stages at an SRAM rest on the typical-only
views and are estimates.

.. list-table:: Stage budgets (ps)
   :header-rows: 1

   * - bus
     - stage
     - layer
     - length (um)
     - repeaters
     - wire
     - logic
     - arrival
     - required
     - slack
   * - tone input
     - tone pin to port register
     - M5
     - 6
     - 1
     - 29
     - 0
     - 62
     - 306
     - 244
   * - tone input
     - port register to station A
     - M4
     - 41
     - 1
     - 39
     - 0
     - 130
     - 706
     - 576
   * - tone input
     - station A to channel station
     - M6
     - 154
     - 2
     - 97
     - 0
     - 191
     - 706
     - 515
   * - tone input
     - channel station to bank write register
     - M5
     - 31
     - 1
     - 36
     - 40
     - 168
     - 706
     - 537
   * - tone input
     - bank write register to bank
     - M4
     - 20
     - 1
     - 32
     - 190
     - 322
     - 677
     - 355
   * - tone-buffer read
     - load issue, there and back
     - M6
     - 261
     - 3
     - 156
     - 250
     - 516
     - 706
     - 190
   * - tone-buffer read
     - bank to read register
     - M4
     - 20
     - 1
     - 32
     - 150
     - 431
     - 706
     - 275
   * - tone-buffer read
     - read register to group slot
     - M5
     - 30
     - 1
     - 35
     - 60
     - 189
     - 706
     - 517
   * - tone-buffer read
     - group slot to descrambler input register
     - M6
     - 86
     - 1
     - 52
     - 60
     - 206
     - 706
     - 500
   * - canceller write-back
     - queue head to bank access register
     - M6
     - 131
     - 2
     - 89
     - 250
     - 445
     - 706
     - 261
   * - canceller write-back
     - write-back acceptance, there and back
     - M6
     - 261
     - 3
     - 156
     - 250
     - 516
     - 706
     - 190
   * - canceller write-back
     - read register to bank access register
     - M5
     - 28
     - 1
     - 34
     - 40
     - 167
     - 706
     - 539
   * - canceller write-back
     - bank access register to bank
     - M4
     - 20
     - 1
     - 32
     - 190
     - 322
     - 677
     - 355
   * - reports
     - FIFO to report port register
     - M5
     - 83
     - 1
     - 57
     - 100
     - 253
     - 706
     - 453
   * - reports
     - report port register to pin
     - M5
     - 25
     - 1
     - 34
     - 0
     - 182
     - 282
     - 100
   * - reports
     - rpt_ready to FIFO and port register
     - M5
     - 24
     - 1
     - 33
     - 160
     - 235
     - 256
     - 21
   * - working-buffer loop
     - working buffer read
     - M4
     - 30
     - 1
     - 35
     - 40
     - 319
     - 706
     - 387
   * - working-buffer loop
     - working buffer write
     - M4
     - 30
     - 1
     - 35
     - 190
     - 325
     - 677
     - 352

Every stage meets its cycle at 832 ps. The tightest by far is ``rpt_ready``
to the report port register and the FIFO, with 21 ps, because the
neighbour's 450 ps come off the cycle and the plan allows 160 ps for the
load decision. The report register to pin stage has 100 ps and every other
stage at least 190 ps, the two round trips between the channels and the
central part among the tightest. These two, the
queue head stage and the tone bus to channel 3 are the only stages that need
a repeater between their registers.

Three effects are not in the table. Bus delay over long parallel runs is
dominated by crosstalk at the slow corners (*Buffering strategy and floorplan
optimization for feedthroughs in a partition*, section "Scenario 3 - Low
voltage and slew, cold temperature, Cmax corner"), and our timing counts the
coupling as grounded. If both neighbours switch against a wire, its coupling
doubles and its wire delay grows by up to half. That costs each round trip
78 ps, the tone bus to channel 3 49 ps, the queue head stage 45 ps and no
other stage more than 30 ps, all inside the slack but for ``rpt_ready``,
whose 33 ps of wire could cost it 17 ps and leave 4 ps. The routed design
places the report logic at the pins, so that stage is 16 um long there and
keeps 102 ps in r30 (section "Holding the routed design to the plan"). The broadcasts load
the repeater beside the central part with both halves of the trunk and four
branch repeaters, where the table counts one run of 87 um. That adds about
20 ps to the queue head stage and to the return leg of the write-back
acceptance. A
register that the placer pulls away from its planned place lengthens its
stage, and this is what the measurement below catches.

Working-buffer loop
-------------------

The working-buffer pipeline (section "Pipeline") has seven stages. The
address stage and the write stage end at the macro inputs and are budgeted as
*working buffer write* in the table above, and the read stage as *working
buffer read*. The four stages from the operand register to the write register
run from flop to flop with no long wire and have 748 ps each for their
logic. The floorplan's part of the loop is
to keep the wires between the working buffer and the lanes under 30 um, which
the 2 x 2 group with its pins facing the lanes does. The seven cycles are then
fixed by the pipeline, and the testbench confirms them to the cycle.

Tracks in the tone row
----------------------

The halos keep out only cells, so a channel offers the routing width between
the two bank edges, 17.12 + 2 x 2 = 21.12 um. Its vertical tracks are

- M3, at a pitch of 0.036 um: 21.12 / 0.036 = 586,
- M5, at 0.048 um: 21.12 / 0.048 = 439, less 6% for the straps = 413,
- M7, at 0.064 um: 21.12 / 0.064 = 329, less 11% for the straps = 293,

1,292 in all, of which M3 also carries the cells' own wiring. The busiest
level of a channel lies between the read pins and the write pins. Going up, it
carries the write-back group with its valid bit and the acceptance (186), the
load issues (18), the resource bits (4) and the words moving from the read
registers to the access registers (2 x 70). Going down, it carries the
in-flight registers' corrections and rows (2 x 42) and the status bits (5).
That is about 440 nets, a third of the channel's tracks, or 62% of the 706 on
M5 and M7 alone. At the channel's south end the two estimates and the status
bits (75) leave and the 208 bits from the central part and the canceller come
in, about 285 nets.

These counts assume that the access and bank write registers stand beside
their pins. If the placer puts them at the head of the channel instead, the
words bound for the write pins pass this level too, and it carries about 675
nets, 96% of M5 and M7, so part of the bus must take M3. Placement decides
where the registers go, and the routed run's congestion and router violations
show whether the channel routes.

Over the banks M5 and M7 are free but for the straps: the 16.72 um of a bank
hold 327 M5 and 232 M7 tracks, of which the report bus takes 66 over bank 7.
M6 has 571 free tracks over the row (656, less 13% for the straps) for the
tone bus where it leaves the strip (141) and the jog of the report pins west
of bank 7 (38), about a third. The row therefore needs no routing blockage.

Holding the routed design to the plan
-------------------------------------

``scripts/bus_plan.py measure`` reads the routed DEF and its SPEF, times each
stage at the slow corner between the registers named for it, and follows every
net from a stage's launching registers through buffers and logic to its
capturing registers. For each bus it reports the worst slack and the longest
distance from one driver to the next, and fails if a stage misses or a run is
longer than 121 um (122 um on a bus that uses no M4). A stage whose register
pattern matches nothing fails too, so a pattern that no longer names the
registers of section "Buses, stations and layers" cannot pass unseen. It also
prints the routed wire of each bus by layer beside the layers of the plan,
which fails nothing. The final run's record keeps the slack and the longest
run for every bus. On release 3.0 at 832 ps (run record r30,
``runs/r30_bus_plan.txt``), with the run's slow-corner SPEF, every stage met,
the worst bus kept 34 ps (the working-buffer loop, its read into lane 0's
operand registers) and the longest run was 112.3 um. The other buses kept
77 ps (tone-buffer read), 102 ps (reports), 103 ps (canceller write-back)
and 135 ps (tone input), and the ``rpt_ready`` stage kept 102 ps over a
16 um run, because the report port register stands at the pins. On the
routed tone row of release 2.0 (run record r17, ``runs/r17_bus_plan.txt``)
the worst bus kept 49 ps at 1.0 ns and the longest run was 118.7 um.
Release 1.0's record was run r09, with a longest run of 111.6 um.

In release 1.0 (run r09) the placer put four groups of registers away from
the places that section "Buses, stations and layers" gives them, and the plan
takes the placed positions as they are, because each stage still meets its
budget with margin:

- The port registers of ``tone_tag`` sit near the sequencer in the main
  field, their only reader, instead of in the strip. Their stage from the
  pins is 111.6 um long and keeps 235 ps.
- Channel 3's station is pulled west to about x = 146 um, towards station A.
  Station A to the channel stations keeps 400 ps.
- Most bank write registers sit in the strip above their banks rather than
  beside the write pins. The bank write register to bank stage keeps 161 ps.
- The report port register sits about 25 um south-west of the east end of
  the row. The port register to pin stage keeps 172 ps.

The placement and clock tree stages repair every net to 121 um from its
driver, but the routed repair places its new buffers for timing alone. In the
first sign-off run of release 3.1.1 (r43) one of them drove a clock gate
enable of the tone buffer 121.9 um away. The routed repair stage therefore
ends by giving every load past 121 um a repeater (``BUFx6f``) half way, and
routes that edit on its own.

The record of the bus plan is kept with each sign-off run in ``runs/``, as
the measuring script printed it.

Speed grade
===========

Release 3.0 runs ``clk`` at 832 ps (1.2 GHz) with the function, the cycle
counts, the outline and the pins of release 2.2. The locked limit is 833 ps,
and we use 832 ps in the design file, the SDC and the testbench, because the
testbench predicts ``clk`` edges on a 1 ps grid and 416.5 ps is not on it
(review R58). Every other limit is unchanged, so the port budgets, which are
absolute, take a larger share of the shorter cycle. ``ctrl_clk`` stays at
4.0 ns. The RTL is release 2.2's with its ECO folded in, and no RTL change
was needed for this speed grade. Release 3.0 was signed off in run r33,
whose layout equals that of run r30, from which the figures of this section
come.

What failed at 832 ps
---------------------

Run r29a timed release 2.2's routed database at 832 ps with its clock tree,
extracted parasitics, OCV and uncertainty (``make path-classes`` on that
database, run record r29). 1,919 endpoints failed setup or a gating check.
They are classed by the unit and register of the endpoint, and the
multiplier, the SRAM reads and the gates by the kind of path.

The timer of this run applies the derates without removing the common
clock path's pessimism, so it reads every path a little worse than sign-off,
by about 9 ps on the worst register path (release 2.2 signed off with
+40.2 ps at 1,000 ps, which is -127.8 ps at 832 ps) and by about 20 ps on a
gating check, whose launch and capture share most of the tree (+70.6 ps at
1,000 ps by sign-off, so -97.4 ps at 832 ps).

.. list-table:: Release 2.2's layout at 832 ps, slow corner (r29)
   :header-rows: 1

   * - class
     - endpoints
     - worst (ps)
     - where
   * - multiplier stages (``partial_*`` to ``product_*``)
     - 372
     - -136.8
     - main field under channel 0 and banks 0 and 4
   * - layer-3 filter multiply (``mul_operand``)
     - 107
     - -133.7
     - main field by the filter history
   * - working-buffer SRAM reads
     - 300
     - -123.4
     - main field around the working buffer
   * - tone-bank SRAM reads
     - 310
     - -118.8
     - tone row, channels 0 and 2
   * - clock-gate enables
     - 43
     - -118.1
     - main field under banks 3 and 7 (sequencer)
   * - threshold unit
     - 61
     - -108.8
     - main field under bank 4 and channel 0
   * - descrambler
     - 42
     - -108.0
     - main field under bank 1 and channel 1
   * - working-buffer loop (operands and twiddles)
     - 245
     - -103.2
     - main field under banks 2 and 5
   * - tone channels and write-back (``u_channel``, ``u_canceller``)
     - 420
     - -101.6
     - main field under channel 2, tone row
   * - sequencer, sequence generator, tone buffer control
     - 19
     - -28.6
     - main field

The tone ingress stations and the port paths did not fail. Their budgets
are absolute, and the stations have room (section "Stage budgets"). The bus
stages themselves were measured on the same database at 832 ps by the bus
plan script (run r29a), and the classes above are not bus stages: the
failing channel endpoints are the access and read registers behind the
read-modify-write logic, whose delay was that of a netlist sized for
1,000 ps.

Cause and fix
-------------

Release 2.2's netlist was mapped and sized for 1,000 ps, mostly in RVT with
small drives, so almost every class is simply a path that met 1,000 ps with
its first 40 to 100 ps of slack and none to spare. The fix for each is the
same, and it is cheaper than any change of the RTL: synthesis against the
832 ps clock, which maps the long cones into LVT and SLVT with larger drives,
then the placement and routed repairs at the new period.

- Multiplier stages. The first stage forms the two 25 x 12 partial
  products of each of the three real multiplications of a lane, and the
  second shifts and adds them into the real and imaginary products. Mapped
  for 832 ps, with the partial-product adders in LVT and SLVT, both stages
  met with +25 ps at placement (run r29), so the split of the multiplier
  stays as it is.
- SRAM reads. The abstract views give 218 ps from clock to output, 240 ps
  with the 10% derate, so the read register has 832 - 30 - 240 - 26 = 536 ps
  less the clock allowance for the wire and the read select. The tone
  banks' read registers stand beside the read pins in the channels. The
  working buffer's operand registers belong to the two lanes, which stand
  on either side of the 2 x 2 group, so lane 0's reads run up to 78 um
  west. Both selects map into fewer, larger cells at 832 ps, and the
  working-buffer read to lane 0 is release 3.0's worst path (+34.4 ps at
  SS).
- Clock-gate enables. An enable is launched at a register below the tree's
  leaves and checked at a gate that sits about 190 ps higher in the tree, so
  it loses that insertion. At 1,000 ps the worst gating setup was +70.6 ps
  by sign-off, which is -97.4 ps at 832 ps. Synthesis times the gates with
  ideal clocks and cannot see this. The repair after the clock tree times
  them with the tree, and it sizes the enable cones, which are short, until
  they meet. The worst gating setup of release 3.0 is +93.7 ps at SS
  (``make gating-slack`` on r30).
  Taking an enable from an earlier register, which would have changed the
  RTL, was kept in reserve.
- Working-buffer loop, threshold unit, descrambler and the tone channels.
  These are register to register within a unit or a channel, and their
  logic, not their wire, took the cycle. Synthesis and repair close them,
  and the bus stages among them keep the slack that the bus plan measures
  (section "Holding the routed design to the plan").
- Clock tree. The tree builder balances the flops and leaves the gates below
  them alone. At 832 ps the working-buffer bank SRAM pins and a group of
  flops behind an inferred gate came 25 to 35 ps after the mean, and the
  routed skew of ``clk`` was 48 ps by the project's check (run r29b). A late
  branch now gets a BUFx12f at its leaf, and a late SRAM gate moves one
  level up the tree (section "Clock tree").
- Hold. The faster cells make more short paths. The routed repair keeps
  10 ps of hold margin instead of 5 ps, so that the fast corner keeps more
  than release 2.2's +7.4 ps.

No useful skew, multicycle path or false path was added, and the bus
stations stay where they were.

The classes after the fix, with the same timer on release 3.0's layout
(run r30's database, ``make path-classes CLASSES_SLACK=60``), are these. No
endpoint fails, and the classes not listed keep more than 60 ps.

.. list-table:: Release 3.0 at 832 ps, slow corner, endpoints under 60 ps
   :header-rows: 1

   * - class
     - release 2.2, worst (ps)
     - release 3.0, worst (ps)
     - release 3.0, endpoints under 60 ps
   * - multiplier stages
     - -136.8
     - +30.8
     - 221
   * - working-buffer SRAM reads
     - -123.4
     - +31.5
     - 94
   * - threshold unit
     - -108.8
     - +32.2
     - 3
   * - working-buffer loop
     - -103.2
     - +33.8
     - 57
   * - tone channels and write-back
     - -101.6
     - +39.5
     - 93
   * - layer-3 filter
     - -133.7
     - +42.4
     - 8
   * - descrambler
     - -108.0
     - +53.6
     - 2
   * - tone-bank SRAM reads, clock-gate enables, others
     - -118.8 to -21.7
     - above +60
     - 0

The bus stages measured by the bus plan script went from four misses of 39
to 118 ps on release 2.2's layout to a worst of +34 ps (the working-buffer
read) on release 3.0's, with the longest run 112.3 um against 121 um
(section "Holding the routed design to the plan").

Cost
----

The figures are from run r30 against release 2.2's r27.

.. list-table:: Release 3.0 against release 2.2
   :header-rows: 1

   * - figure
     - release 2.2 (r27)
     - release 3.0 (r30)
   * - ``clk`` period
     - 1,000 ps
     - 832 ps
   * - synthesized cells
     - 51,080
     - 53,888
   * - SLVT share of the placed cells
     - 10.9%
     - 18.7%
   * - cell area
     - 9,434.8 um2
     - 9,811.6 um2
   * - hold buffers
     - 3,087
     - 3,589
   * - workload power
     - 75.24 mW
     - 82.13 mW
   * - setup, functional, SS
     - +40.2 ps
     - +34.4 ps
   * - hold, functional, FF
     - +7.4 ps
     - +11.5 ps
   * - gating setup at SS and hold at FF
     - +70.6 ps, +40.3 ps
     - +93.7 ps, +39.0 ps
   * - static IR drop, worst rail
     - 11.5 mV (1.65%)
     - 12.6 mV (1.80%)
   * - ``clk`` insertion and skew (own check)
     - 254.3 ps, 36.7 ps
     - 248.8 ps, 30.0 ps

The power target is 86 mW. Of release 2.2's 75.24 mW, 41.0 mW is the fixed
macro power, the requirements' estimate for IR analysis that the limits add
per instance whatever the clock, and 34.24 mW is the cells'. At 832 ps the
cells' part scales to 41.2 mW at release 2.2's energy per cycle, and the
target allows 10% more energy per cycle for the faster cells and larger
drivers, 41.0 + 41.2 x 1.10 = 86.3 mW (review R59). The goal is held at
86 mW. The cell area may grow 5%, to 9,907 um2.

The supply mesh is unchanged. Within that power the cells may draw up to a
third more current than in release 2.2 (1,000 / 832 x 1.10 = 1.32), which on
release 2.2's 11.5 mV could reach the 14 mV of the 2% limit if the cells
alone made the drop. The worst rail's drop sits at the working-buffer
macros, so the mesh was checked on the first layout at 832 ps (run r29b,
12.6 mV on VSS at working-buffer bank 0) before the release layout, and
again at sign-off (r30, 12.6 mV on VSS and 11.1 mV on VDD, again at the
working-buffer banks). The cells spend the same energy per cycle as in
release 2.2 within 0.1% (41.13 mW at 832 ps against 34.24 mW at 1,000 ps),
so the drop grew by 1.1 mV and the mesh stays as it is.

The two-flop synchronizers of the register handshake now resolve in one
832 ps period less the flop's clock to output and setup, about 690 ps
instead of 860 ps. The kit gives no metastability figures for its flops, so
no MTBF is computed. The handshake's request and acknowledge change at most
once every few ``ctrl_clk`` cycles, which keeps the rate of events low.

Testbench clock plan
--------------------

Two tests of the testbench aim a register write at a given ``clk`` edge. The
capture sweep of ``capture_rearm`` picks each send edge so that the
``CAPTURE`` request rises at a ``ctrl_clk`` edge and is carried out a planned
number of edges after the send, and the order test at the end of
``overrun`` drops ``CTRL.enable`` inside a window of three edges. Both count
``clk`` edges against ``ctrl_clk``. Up to release 2.2 they counted modulo 4,
which is one ``ctrl_clk`` period at 1.0 ns. At 832 ps ``ctrl_clk`` is 4.81
``clk`` periods, so 19 writes of the sweep rose one to three edges off their
plan, and the sweep stopped early (run r30, review R69).

The testbench now counts modulo the phase cycle, the number of ``clk``
periods after which the edges of both clocks repeat their relative timing.
It is the least common multiple of the two periods in ps over the ``clk``
period, which gives 4 at 1.0 ns and 125 at 832 ps (26 ``ctrl_clk``
periods). A write planned from the phase of an earlier request then rises at
the same ``ctrl_clk`` edge phase, whatever the ratio of the clocks.

The order test makes up to four attempts and stops at the first that drops
``CTRL.enable`` in its window. Attempt a starts at edge a of the phase
cycle, so each attempt moves the window by one ``clk`` period against
``ctrl_clk``. Together the four windows cover six consecutive ``clk`` edges,
more than the 4 or 5 edges between the targets of consecutive ``ctrl_clk``
edges, so at either period one attempt finds a ``ctrl_clk`` edge whose write
lands in its window. With the old count of 4 at 832 ps the attempts fell at
unrelated phases and the test passed by chance. At 1.0 ns the phase cycle is
4 and every run of the testbench gives the same log as before, line for line
(run r32). At 832 ps the order test succeeds at its third attempt.

Derivative L1
=============

Derivative L1 is the smaller part of the family, for modems that measure
fewer resources per occasion. It has release 3.1's function, register map,
ports, macros, modes, layers and IR limit, with one butterfly lane
(``LANES = 1``) instead of two and ``clk`` at the requirements' 1.0 ns. The
requirements accept one or two lanes and let the throughput scale with the
lane count, so a resource may take 1,152 cycles and a cancelled one up to
1,024 more. Everything in the sections above holds for the derivative unless
this section says otherwise.

.. list-table:: The two parts
   :header-rows: 1

   * - item
     - release 3.1
     - derivative L1
   * - top module, sign-off level
     - ``wildebeest_meas``, ``wildebeest_meas_1200``
     - ``wildebeest_meas_l1``, ``wildebeest_meas_l1``
   * - ``LANES``
     - 2
     - 1
   * - ``clk`` period
     - 832 ps
     - 1.0 ns
   * - ``REVISION`` (``0x004``)
     - ``0x00000301``
     - ``0x00010301``
   * - resource, cancelled extra (cycles at most)
     - 576, 512
     - 1,152, 1,024
   * - outline
     - 222.75 x 148.50 um
     - from its own netlist (section "Outline at one lane")

The top ``wildebeest_meas_l1`` has the same 329 ports as ``wildebeest_meas``
and holds one instance of it with ``LANES = 1`` (``u_core``). Bits 15:0 of
``REVISION`` give the function release (3.1) and bits 23:16 the variant, 0
for two lanes and 1 for one. Elaboration refuses any lane count other than 1
and 2.

One code base builds both parts. The one-lane datapath stands in generate
branches of ``LANES``, so the two-lane elaboration is release 3.1.1's logic,
and ``make release-equal`` proves the two-lane netlist of every later commit
equal to the RTL of release 3.1.1.

One-lane transform
------------------

The lane does one butterfly a cycle. Its slot reads the two halves of that
butterfly and writes two words seven edges later, so a forward or inverse
stage takes 128 slots instead of 64. The pipeline of section "Pipeline" and
both fixed latencies (4 and 7 edges) do not change.

.. list-table:: Read orders at one lane
   :header-rows: 1

   * - phase
     - slots and spacing
     - words of slot ``n``
   * - forward stage ``s`` (0 to 7)
     - 128, every cycle
     - ``n`` with the half bit inserted at bit ``7 - s`` (stage 0:
       ``{h, n}``, stage 7: ``{n, h}``)
   * - inverse stage ``s`` (2 to 6)
     - 128, every cycle
     - ``n`` with the half bit inserted at bit ``s``
   * - inverse stage 7
     - 128, every cycle
     - ``n`` and ``n + 128``
   * - load, threshold pass, fused inverse stages 0 and 1
     - 64 four-word slots, every second cycle
     - ``4n`` to ``4n + 3``, as at two lanes
   * - capture pass
     - 256, every cycle
     - ``bitrev8(t)``, as at two lanes

The two halves of a butterfly differ in one address bit, so the bank map
``f(a)`` of section "Working buffer" puts them in two banks, and the
four-word slots are the two-lane slots. The twiddle index still comes from the
even word, as ``(p << s) mod 128`` forward and ``(q << (7 - s)) mod 128``
inverse.

Read after write at one lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule is that of section "Read after write": a word read in the slot
presented at edge ``c`` is written at edge ``c + 7``, and a read presented at
edge ``r`` sees it only when ``r >= c + 7``.

In every butterfly order the slot count fills the seven address bits other
than the half bit, in order. Word ``a`` is read in slot ``n_s(a)`` of stage
``s``, which is ``a`` with bit ``7 - s`` taken out (forward). In stage
``s + 1`` bit ``6 - s`` is taken out instead, so the two slot numbers differ
only by ``(a[7 - s] - a[6 - s]) x 2^(6 - s)``, at most 64. The stages follow
each other without a gap, so word ``a`` is read again at least
128 - 64 = 64 edges after the read that wrote it back, 57 edges after the
write. The inverse stages 2 to 7 have the half bit at bits 2 to 7 and give the
same bound. A four-word slot ``m`` reads words ``4m`` to ``4m + 3``, which
forward stage 7 wrote in its slots ``2m`` and ``2m + 1``. The slot is issued
at cycle ``2m`` of a pass that starts 128 cycles after stage 7, so it reads
them 119 edges after the later write. Inverse stage 2 reads word
``4m + j`` in its slot ``4 floor(m/2) + j``, more than 100 edges after the
fused slot ``m`` wrote it, and the capture pass reads word ``p`` in cycle
``bitrev8(p)`` of a pass that starts 128 cycles after the last forward slot.

The load and the threshold pass keep the rule of the two-lane design. A load
group is written in a four-word slot whose number is at least its own group
number, so its write lands after the threshold read of its words, and forward
stage 0 starts only once the last group has joined a slot. Forward stage 0
reads word ``128 + j`` in its slot ``j``, and the load wrote it in group
``32 + floor(j/4)``, 64 slots before.

``scripts/wb_map_check.py --lanes 1`` replays an uncancelled, a captured and a
cancelled resource at one lane, with and without load gaps, and finds at
least 64 edges between the slot that wrote a word and the slot that reads it
(23 in the capture pass). It fails
with ``--broken map`` and ``--broken order`` at one lane too.

Threshold pass and the next load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's three multipliers square one tap a cycle. The threshold pass
therefore reads one tap pair (``t``, ``t + 128``) a cycle on average, as a
four-word slot every second cycle whose two signal taps are squared in that
slot, one on the lane's products ``k1`` and ``k2`` and the other on its
third product and one added multiplier. The pass takes 128 cycles. The next
load is paced to the same rate. The tone buffer lets load group ``g`` leave
no earlier than ``2g`` cycles after the load's first group, counted from the
load's start, so a group that ingress delays does not delay the ones behind it
beyond their own lag. Each group joins the four-word slot that reads its
words, as at two lanes, and the uncancelled resource takes

``128 (load, beside the previous threshold pass) + 8 x 128 (forward) = 1,152``

cycles with no slack at any phase boundary.

.. list-table:: Uncancelled resource at one lane, from slot 0 of its forward stage 0 (``F0``)
   :header-rows: 1

   * - cycle
     - event
   * - ``F0 - 128`` to ``F0 - 1``
     - load, one group in every second cycle
   * - ``F0 + 128s``
     - forward stage ``s``
   * - ``F0 + 1,012``
     - ``fft_load_ready`` rises (forward stage 7, slot 116)
   * - ``F0 + 1,013``
     - ``res_start`` of the next resource
   * - ``F0 + 1,021 + 2g``
     - group ``g`` of the next load arrives at the load queue
   * - ``F0 + 1,024 + 2m``
     - threshold slot ``m`` (``m`` = 0 to 63), which the next load's group
       ``m`` joins one cycle later
   * - ``F0 + 1,152``
     - forward stage 0 of the next resource
   * - ``F0 + 1,156``
     - ``result_valid``

The load's lag is counted against the paced schedule, and the transform
absorbs ``L = 3`` as at two lanes (section "Load under ingress"). The groups
wait in a load queue of two entries, and the head is written only once it is
due, ``12 + 2g`` cycles after ``res_start``, which behind a threshold pass is
the cycle in which its own threshold slot takes a load group. It is written in
that slot, or in a later slot or the empty cycle after one, so its write
always follows the threshold read of its words. A group that ingress delays by
up to three cycles still meets its own slot, so forward stage 0 of the next resource
starts at ``F0 + 1,152`` as without ingress. The tone buffer's own sweep at one lane
(the patterns of section "Load under ingress", 54,032 loads) found a lag of
one cycle at most, against the schedule.

Fused inverse stages
~~~~~~~~~~~~~~~~~~~~

The fused stage writes ``a0 + a1`` and ``a0 - a1`` into words ``4m`` and
``4m + 2``, and ``b0 - j b1`` and ``b0 + j b1`` into words ``4m + 1`` and
``4m + 3``, so every output word of group ``m`` depends on all four input
words. Two-word slots would read words 2 and 3 a cycle after words 0 and 1,
the survivor bit of tap 64 or 192 would return at edge 5 of that later slot,
and words 0 and 1 would be written 8 edges after their read. At one lane the
fused stage therefore issues one four-word slot every second cycle, reading
and writing the four banks of the group, and squares both signal taps in that
slot on the same four products as the threshold pass. Every word is written 7
edges after its read, and the stage still takes 128 cycles. Unfused, the two
stages would cost another 128 cycles, which the budget of 1,024 does not hold.

Inverse stream and write-back group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inverse stage 7 yields estimates ``k`` and ``k + 128`` in slot ``k``, one beat
a cycle (``inverse_index`` = ``k``, estimate ``k`` in ``inverse_data[47:0]``
and ``k + 128`` in bits 95:48). A resource's tones are at least four apart, so
each estimate is its own read-modify-write word, and the canceller gathers the
beats ``(k, k + 128)`` and ``(k + 1, k + 129)`` for even ``k`` into the
release's write-back group ``{k, k + 1, k + 128, k + 129}``. It offers one
group every second cycle, and the pair queues, the take rule and the channels
are those of section "Write-back acceptance". The even beat is taken when the canceller's
input register is free or its group moves on in that cycle, and the odd beat
is never refused, so ``inverse_ready`` stays a register. Without ingress the
first tone-bank read comes three cycles after the first beat, and a
write-back of ``G`` groups spans ``2 (G - 1) + 4`` cycles from its first read
to its last write, 130 for N > 128.

Resource cycles at one lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An uncancelled resource takes 128 + 1,024 = 1,152 cycles from the start of
its load to the start of the next. A cancelled one runs the fused stage from
``F0 + 1,024`` and inverse stage ``s`` from ``F0 + 1,024 + 128 (s - 1)``.
Its beats leave six cycles after their slots, and ``fft_load_ready`` rises
when the last beat is taken. The first group of the next resource arrives
9 cycles later, or later still if ``cancel_idle`` is not yet high, and waits
three cycles in the load queue. The transform adds

``896 + 6 + 9 + 3 = 914``

cycles to the uncancelled figure. The write-back of the last groups ends a
few cycles after the last beat, so ``res_start`` of the next resource waits
for ``cancel_idle`` by up to 10 cycles more. The testbench measured
``FIGURE cancel_cycles`` of 921 to 923 in its runs, 924 at worst over the
whole ``cancel_worst`` set, and no load above 1,152, which leaves 100 cycles
of the 1,024 budgeted for a cancellation. A captured resource adds
256 + 8 + 3 = 267 cycles, as at two lanes.

Tone buffer at one lane
~~~~~~~~~~~~~~~~~~~~~~~

The load reads one group every second cycle on average, half the bank
bandwidth of the two-lane load, so a group that meets an ingress write is
caught up well before its schedule. The pacing holds the window's oldest group
back until ``load_time`` reaches ``2g``, and lets group ``g`` leave the group
slots from ``load_time`` ``2g + 4`` on, where group 0 leaves without ingress.
The window then stays four cycles ahead of the departures, so a group slot is
empty a cycle before the group after next reads into it.

The write-back offers a group every second cycle, so each pair takes a half in
every fourth cycle at most and every bank is free in at least half the cycles.
Most ingress writes then fall into a free cycle. The unit runs of section
"Cycles lost to ingress", repeated at one lane on 1,204 write-backs with both
strides, found a loss of 3 cycles at most, against 25 at two lanes, and the
same final banks as the two-lane path.

Stall count at one lane
~~~~~~~~~~~~~~~~~~~~~~~

The definition of section "Stall count" holds at one lane with one change to
its load term. The load loses a cycle only when its oldest group is due
(``load_time`` has reached ``2g``) and cannot finish its reads, because a
read that waits on ingress before its time loses nothing. The write-back term
is the same: each cycle in which a group with an estimate waits at the head
of the canceller's queue without entering, and each cycle from the fifth after
the last entry in which a half or an access is still left.

At one lane the canceller's queue runs dry between groups, because a group
reaches its head only every second cycle. A group can then wait a cycle at the
head and the next still enter on time, so a wait need not move the last write.
The formula ``D - D0 + W`` of the two-lane design, with
``D0 = 2 (G - 1) + 4``, is therefore only a lower bound of the count at one
lane, and exact when every wait delays the last entry. The testbench checks
the count of each write-back against the definition itself. It rebuilds each
entry from the takes that it reads off the tone-bank pins and fails if a take
comes before its group could have entered. At two lanes the same rebuild
equals the formula on every probe.

Size and power at one lane
--------------------------

.. list-table:: Synthesized cells by unit at 1.0 ns (derivative) and 832 ps (release 3.1)
   :header-rows: 1

   * - unit
     - release 3.1
     - derivative L1
   * - ``tone_ingress``
     - 574
     - 580
   * - ``tone_buffer``
     - 13,254
     - 13,212
   * - ``seq_gen``
     - 2,465
     - 2,442
   * - ``descrambler``
     - 1,392
     - 1,278
   * - ``fft_engine`` with ``threshold_unit``
     - 23,605
     - 16,420
   * - ``canceller``
     - 3,342
     - 3,039
   * - ``l3_filter``
     - 3,100
     - 3,158
   * - ``report_if``
     - 1,006
     - 1,007
   * - ``sequencer``
     - 3,499
     - 3,326
   * - ``reg_if``
     - 381
     - 378
   * - clock gates, reset synchronizers, top
     - 618
     - 518
   * - total
     - 53,236
     - 45,358

The derivative's first synthesis (run r39) has 45,358 cells and 7,143.3 um2
of them by the floorplan stage's count, before the scan swap. The transform
engine loses 7,185 cells, a third of its two-lane size, because the second
lane's complex multiplier, its twiddle path and its product registers go,
while the pass and write registers of the four-word slots and the added
multiplier stay. That is more than the plan's estimate of about 5,900 and
puts the part 2,600 cells below the planned 48,000. The other units change by
a few per cent, from the clock period and from the one-lane gather and
pacing. At 0.157 um2 a cell the netlist sits well inside the cell ceiling of
96,000.

The workload power is estimated from release 2.2, which drew 75.24 mW at
1.0 GHz with two lanes, 41.0 mW of it the macros' fixed power. The cells'
34.24 mW scale with the cell count and with the transform's activity per
cycle, which halves, so the derivative is expected near 69 mW, well under the
75.2 mW target. The run records give the figure of each layout.

Outline at one lane
-------------------

The rule of section "Outline" applies to the derivative's own netlist. With
7,143.3 um2 of cells and 7,978.8 um2 of macros the core must hold

``(7,143.3 + 7,978.8) / 0.52 = 29,080.9 um2``

The root is ``H = 142.84 um``, which rounds up to a die of
214.65 x 143.10 um = 30,716 um2 (core 210.33 x 138.78 um, 51.8% used), 7%
under release 3.1's. The core is 4.57 um wider than the tone row needs, so
each of the four channels keeps 15.14 um of rows, above the 14 um that a
channel must never go below. The outline holds cells up to

``0.52 x 210.33 x 138.78 - 7,978.8 = 7,199.8 um2``

(rounded down), 56.5 um2 above the netlist. Below about 6,600 um2 of cells
the tone row, not the area, would set the outline, and the die would be the
row-limited 210.60 x 140.40 um with a starting utilization below 52%.

The tone pins keep release 1.0's distances from the west edge, so the same
front end abuts, and the report group ends 1 um inside the east core edge.
The south pins keep release 1.0's order and spacing, centred on the die as in
release 3.1. ``make PART=l1 lef-edges`` holds the derivative's pins to release
1.0's 329 pins on the same edges and in the same order along each edge.

RTL freeze at one lane
----------------------

The derivative's RTL was frozen at commit 6394f01. Its first full pass (run
r40) met every target of the sign-off run, and its outline, 214.65 x
143.10 um (30,716 um2), derived from the netlist of section "Outline at one
lane" (45,358 cells and 7,143.3 um2 before the scan swap), is fixed in the
Makefile as the derivative's ``DIE_AREA``. The outline never grows, and a
later RTL change needs a reason from a report, a review or a failing test.

The RTL has changed once since, by the mend of the filter gate in release
3.1.1 (cccaadb, section "Changes from release 3.1"), which the failing
testbench run ``ctrl_reset_history`` called for. The mended netlist has
45,456 cells, and the derivative's sign-off run r44 passed at the same
outline with every project check, the ``clk`` skew at 36.6 ps included.

Testbench at one lane
---------------------

The testbench is the same file for both parts. The design file of each part
gives it the lane count, the two cycle goals, the write-back group interval
(one group every cycle at two lanes, every second cycle at one), the
``REVISION`` value and the top module through its bench defines. Its span rule
for a write-back of ``G`` groups without ingress is ``i (G - 1) + 4`` cycles
for the interval ``i``, which is ``G + 3`` at two lanes. The twelve locked
cases and ``filter_sinr`` give the same reports and history on both parts,
because the model is untimed.

Power
=====

This section gives the power work of release 2.1 at 1.0 ns. Release 3.0
draws 82.1 mW at 832 ps (section "Speed grade").

The workload power is the sign-off command's figure: the bench's ``workload``
run on the final netlist with extracted parasitics, at the typical corner
with ``clk`` at its period, over the whole run. Each macro also counts a fixed
power that the specification sets for IR analysis (3 mW for each
single-port macro, 2 mW for each working-buffer bank, 41 mW for the 15), on
top of what its Liberty view gives. The fixed part does not depend on the
design, so every saving below comes out of the other part. Release 2.1 must
come in at 95 mW or less and at least 15% below release 2.0's 111.1 mW, so
at 94.4 mW or less, with no more than release 2.0's 10,551 um2 of cells.
Every power figure here rests on the abstract, typical-only SRAM views and is
an estimate.

Where release 2.0's power goes
------------------------------

Run record r21 breaks release 2.0's 111.1 mW down by unit and by kind of
cell (``make power-breakdown``). Without the fixed 41.0 mW, 70.1 mW is left.

.. list-table:: Release 2.0 on the workload (r21), without the fixed macro power
   :header-rows: 1

   * - kind
     - power (mW)
     - what draws it
   * - SRAM views
     - 45.2
     - 43.0 mW of clock-pin energy, 1.9 mW of leakage, about 0.1 mW of
       reads and writes
   * - scan flops
     - 14.0
     - 12,195 flops at about 1.15 uW each, nearly all of it clock-pin
       energy, whether the flop loads or holds
   * - clock tree
     - 4.7
     - 370 buffers
   * - logic, buffers and inverters
     - 5.9
     - the transform's datapath holds about 3 mW of it
   * - hold buffers
     - 0.3
     - about 5,000 cells
   * - leakage of the standard cells
     - 0.1
     - in the rows above

The SRAM views charge 1.345 pJ on every edge of every clock pin, whether or
not the macro is enabled, so each clock pin draws 2.69 mW at 1 GHz. A tone
bank, which is accessed in 4.3% of the cycles of the workload, drew 2.82 mW,
and the tap store, which the workload never accesses, drew the same. Note
that this is a property of the abstract views. An SRAM that stops its own
clock when it is not enabled would show little of this power, and little of
the saving that the SRAM clock gates give here.

Levers
------

.. list-table::
   :header-rows: 1

   * - lever
     - acts on
     - saving expected
     - cost
     - release 2.1
   * - clock gate in front of every SRAM clock pin, enabled by the access
     - 43.0 mW of SRAM clock pins
     - 29 mW: 20.6 in the tone banks (4.3% access), 2.7 in the tap store,
       2.6 in the map and 1.9 in the history (1.3% and 1.4%), about 1 in the
       working buffer (ports used in 62% of the cycles, against 67% for the
       open transform gate)
     - 19 clock gates and their enable paths, which get a cycle less one
       leaf buffer and the gate's setup; the clock tree stage places the
       gates (section "Clock tree")
     - taken
   * - clock gates for register enables, inferred in synthesis
     - 14.0 mW of flops and part of the 4.7 mW tree
     - about 7 mW: on release 2.0's RTL, gates in front of 9,186 of the
       12,177 register bits took the flops from 14.0 to 7.7 mW and the
       whole block from 111.1 to 104.0 mW
     - 630 clock gates, a deeper clock tree (wire up by 60%), about 3,400
       more hold buffers, and the test enables, which synthesis ties low
       and the scan swap puts on ``scan_en``; the multiplexers that the
       gates replace take the synthesized cells down by 17%
     - taken
   * - no SRAM access whose data nobody uses
     - the clock-pin energy of each such access
     - about 0.4 mW: the threshold and fused passes read all four words of
       a working-buffer slot and use one at most; the review of release
       2.1 found no other, and a write enable counts only with its
       macro's enable
     - the reads are what the bench's working-buffer checks see, so
       leaving them out fails the locked bench (review finding R49)
     - not taken
   * - held operands in idle datapaths, ``u_gate_transform`` closed during
       the scan
     - about 3 mW of transform logic, and the transform's flops for 96
       cycles an occasion
     - a part of the transform's 3.2 mW of logic; the scan is under 1% of
       the workload's cycles
     - changes to the transform's control, which the bench and the proofs
       cover closely
     - not taken
   * - hold margin from the fast corner's need, scan chains along the clock
       tree
     - 0.3 mW and about 440 um2 of hold buffers
     - little power, and cell area: on release 2.0's RTL the hold buffers
       fell from 5,057 to 1,606 (run record r22)
     - a scan order that follows the clock tree, the hold margin set from
       the fast corner's need, and 9 ps less hold slack at the fast corner
     - taken
   * - SLVT only where setup needs it
     - 0.1 mW of standard-cell leakage
     - none that shows: leakage is 0.09 mW, and SLVT is 7.6% of the cells
     - none
     - not taken

Every lever is judged on the routed layout with the sign-off power check.
The layout flow reaches the routed database in about two minutes, so no
estimate at placement is needed. OpenROAD's report_power on a placed
database, with the activity of the same workload, did not agree with the
sign-off figure because the timer priced every clock pin behind a gate by
its clock.

SRAM clock gates
----------------

Every SRAM wrapper drives its macro's clock through a ``clock_gate`` of its
own. The gate of a single-port macro is enabled by ``ce_in``, and each port
of a working-buffer bank has a gate enabled by its own ``ren`` or ``wen``.
Like every other gate, it is open while the core reset is asserted and while
``scan_en`` is high. The macro still sees its enable, so in a reset or a scan
shift it does what it did with a free-running clock: it accesses only where
its enable is high. Note that in scan shift the enables come from scan flops
(``write_valid``, ``access_valid``), so shift data can write the tone banks,
as in release 2.0.

An access at edge n asserts the enable in the cycle before edge n. The gate
latches it while the clock is low and passes edge n. This is the cycle in
which the macro sampled the enable before, so every access lands at the same
edge, and the read data appear after the same edge. The wrappers gained the
ports ``rst`` and ``scan_en`` for their gates. The macros' behaviour at
their pins is unchanged, and the bench's memory models log the same accesses
at the same times.

The tone banks take ``write_valid`` and ``access_valid`` of their channel
and the tap store a registered enable of the canceller, all from flops near
the macro. The map and the history take their unit's access decode. The
history's decode includes ``scan_read``, a compare in the sequencer, whose
path crosses the main field to the history on the east edge. The
working-buffer banks take the read and write enables of the transform with
its stall, which starts at the canceller's input register. Each enable must
meet the gate's setup (about 40 ps at the slow corner) before the gate's
clock, which comes one leaf buffer earlier than the flops' (section "Clock
tree"), so it has a cycle less about 70 ps at the slow corner.

Results
-------

Release 2.1 came to 75.2 mW on the workload in its sign-off run r23, 32.3%
below release 2.0's 111.1 mW, with 9,435 um2 of cells against 10,551 um2.
Both targets are met. The two clock-gate levers gave what the plan
expected, and the hold recovery gave back area rather than power.

.. list-table:: Workload power by kind of cell (mW, estimates)
   :header-rows: 1

   * - kind
     - release 2.0 (r21)
     - release 2.1 (r23)
   * - SRAM views
     - 45.18
     - 16.46
   * - fixed macro power
     - 41.00
     - 41.00
   * - scan flops
     - 14.03
     - 7.72
   * - clock tree buffers
     - 4.70
     - 3.63
   * - clock gates
     - 0.00
     - 0.86
   * - logic, buffers and inverters
     - 5.88
     - 5.28
   * - hold buffers
     - 0.34
     - 0.28
   * - total
     - 111.15
     - 75.24

The SRAM clock gates took 28.7 mW out of the SRAM views, against the 29 mW
planned. What is left is mostly the working buffer's four banks (14.0 mW),
whose ports the transform uses in 62% of the cycles. The register clock
gates took the flops from 14.0 to 7.7 mW and cost 0.9 mW in the gates
themselves. The tree lost 1.1 mW, because the gated flops no longer load
the leaf nets. Standard-cell leakage stayed at about 0.1 mW, so no SLVT was
traded back.

.. list-table:: Cost of the levers (r23 against release 2.0's r19)
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - synthesized cells
     - 61,058
     - 51,080
   * - cell area
     - 10,551 um2
     - 9,435 um2
   * - hold buffers
     - 5,057
     - 3,087
   * - setup, functional, SS
     - +39.6 ps
     - +40.2 ps
   * - hold, functional, FF
     - +16.7 ps
     - +7.4 ps
   * - ``clk`` insertion and skew (own check)
     - 221.7 ps, 29.6 ps
     - 254.3 ps, 36.8 ps
   * - SLVT share
     - 9.1%
     - 10.9%

The gates replace the enable multiplexers, which takes the synthesized cells
down by 16%. The hold at the fast corner is 9.3 ps lower because the routed
repair keeps 5 ps of margin instead of 15 ps, which is where most of the
1,970 hold buffers fewer come from (run record r22). The skew grew because
most flops now sit one gate below their leaf buffer while the SRAM and unit
gates do not, and the routed clock repair closes it to within 40 ps.

The clock gating checks met with room. Over all 652 gates the worst setup
was +70.6 ps at SS (``u_sequencer.clockgate$_76``, enabled from
``find_pointer``) and the worst hold +40.3 ps at FF. Over the 19 SRAM gates
they were +103.8 ps (the history's) and +93.5 ps (working-buffer bank 2, read
port).

Known limitations
=================

These behaviours are part of releases 2.0 to 3.1.1 and stay as described here.
Software must allow for one of them, the end of a pair read at a register
reset. Until release 3.0 the block filtered both fields of a layer with the
one code of ``KCOEF``, and release 3.1 lifts that limit with ``KCOEF_SINR``
(section "Changes from release 3.0").

- The noise window is kept clear of a path's leakage by the guard alone. No
  taper is built, so a strong path still raises the floor by several dB
  (section "Noise floor, threshold and sums").
- ``u_gate_transform`` is open during the 96-cycle scan, when the transform
  has nothing to do.
- The threshold and fused passes read all four working-buffer words of a
  slot, though each lane uses one word at most, about 0.4 mW of reads on the
  workload. The testbench checks that every working-buffer word is read
  before the next load overwrites it, so these reads stay (section "Power").
- A register reset ends a pair read of ``HISTORY_RSRP`` and
  ``HISTORY_SINR`` or of ``TAP_I`` and ``TAP_Q``, so software starts the
  pair again (*Wildebeest-MEAS interface*, section "Register map"). Keeping
  the mark across the reset would be as cheap as clearing it, but it would
  be wrong. The reset drops any access in flight unacknowledged, and
  software cannot tell whether the first read of a pair was carried out
  before the fall. A held half that outlived the reset could then be
  returned for a pair whose first half software never received, or for a
  first read that software issues again after the reset. Only clearing the
  mark keeps every pair that completes consistent.
- ``seq_gen`` steps over the 1600-position offset 32 positions a cycle
  instead of jumping with a fixed matrix. This costs 50 cycles of every
  reference, which the resource before it hides.
- ``report_if`` idles ``rpt_valid`` for a cycle after each transfer, so
  reports leave at most every other cycle.
- A ``CAPTURE`` write that stops a capture pass leaves the taps that the pass
  wrote before the edge of the write in the tap store (taps 0 to 254 for a
  write at the edge of the result), and the transform still runs the pass.

Changes from release 3.1
========================

Release 3.1.1 mends a fault of release 3.1 and changes no port, register,
cycle count or outline. A ``ctrl_clk`` reset clears ``hist_read`` in the
sequencer's half of the handshake at once, while the read may still be in
``l3_filter``'s two read flops (``hist_issued`` and ``hist_read_done``). In
release 3.1 ``u_gate_filter`` could then close with one of them set, and
the next history read was acknowledged with the dropped read's entry.
``l3_filter`` now gives ``hist_busy``, and the gate stays open until both
flops are clear, at most two edges more (section "Clock gates"). The
testbench run ``ctrl_reset_history`` drops ``ctrl_rst_n`` at every 250 ps of
the first 24 ns of a read and checks the next pair read on both parts.

The layout is new from synthesis on, with release 3.1's floorplan and
constraints. Two flow steps are new. The clock tree stage gives the trunk of
each tree the largest cell (section "Clock tree"), and the routed repair
stage gives every load past 121 um a repeater (section "Holding the routed
design to the plan").

.. list-table::
   :header-rows: 1

   * - item
     - release 3.1 (r37)
     - release 3.1.1 (r45)
   * - filter gate enable
     - also while ``hist_read``
     - also while ``hist_read`` or ``hist_busy``
   * - cells synthesized
     - 53,236
     - 54,059
   * - setup at SS, functional
     - +29.6 ps
     - +30.6 ps
   * - hold at FF
     - +12.0 ps
     - +11.9 ps
   * - ``clk`` insertion and skew (project check)
     - 263.4 ps, 27.4 ps
     - 282.7 ps, 28.6 ps
   * - workload power (estimate)
     - 81.24 mW
     - 81.42 mW
   * - cell area
     - 9,693.5 um2
     - 9,729.2 um2

Changes from release 3.0
========================

Release 3.1 is a base-layer release of release 3.0 with a second filter
code per layer and a revision register. The layout is new from synthesis on,
with release 3.0's clocks, outline, pins, floorplan and scripts. Cycle
counts, ports and every other register behave as in release 3.0, and
software that writes only ``KCOEF`` gets release 3.0's reports and history
bit for bit (*Wildebeest-MEAS interface*, section "Changes from release
3.0").

.. list-table::
   :header-rows: 1

   * - item
     - release 3.0
     - release 3.1
   * - RS-SINR filter code
     - the ``KCOEF`` field of the layer
     - the ``KCOEF_SINR`` field of the layer, which a ``KCOEF`` write sets
       to the same value
   * - ``REVISION`` (``0x004``)
     - undefined, reads 0
     - reads ``0x00000301``
   * - codes held in the sequencer
     - ``filter_k``
     - ``filter_k_rsrp`` and ``filter_k_sinr``
   * - code of the filter pass
     - the sequencer's ``filter_k``, read directly
     - ``filter_k`` in ``l3_filter``, loaded in ``F_PREP``
   * - flops on ``ctrl_clk`` (scan chain 15)
     - 120
     - 152
   * - scan flops on ``clk`` (chains 0 to 14)
     - 12,075
     - 12,083

The new register adds no level to the filter's paths. On the final database
the path-class timer gives the filter's worst endpoint +41.6 ps at SS, where
release 3.0 had +42.4 ps (run r35), and the whole block meets setup at SS
with +29.6 ps (run r37).

Changes from release 2.2
========================

Release 3.0 is a new base-layer layout of release 2.2's function with
``clk`` at 832 ps (section "Speed grade"). The RTL is release 2.2's, whose
coefficient select, made in release 2.2 with spare cells, is now synthesized
with the rest of the filter. Every cycle count, port and register behaves as
in release 2.2, the outline and the pins are unchanged, and the layout is
new from synthesis on.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.2
     - release 3.0
   * - ``clk`` period
     - 1.0 ns
     - 832 ps
   * - a resource, 576 cycles
     - 576 ns
     - 479 ns
   * - coefficient select of ``KCOEF`` codes 12 and 14
     - 18 spare cells on M2 to M7
     - synthesized in ``l3_filter``
   * - clock tree
     - as release 2.1
     - late branches resized at the leaf (section "Clock tree")
   * - routed hold margin
     - 5 ps
     - 10 ps
   * - report port register in the bus plan
     - under bank 7
     - in the strip at the report pins
   * - testbench plan of ``clk`` edges against ``ctrl_clk``
     - modulo 4
     - modulo the phase cycle, 125 at 832 ps (section "Speed grade")

Changes from release 2.1
========================

Release 2.2 is a metal-only ECO of release 2.1. Every cell of release 2.1
keeps its master and place, and 18 spare cells near the filter, rewired on
M2 to M7, put the new coefficient select in front of the released one
(section "Layer-3 filter"). The function at the ports and every cycle count
are those of release 2.1, but for ``KCOEF`` codes 12 and 14.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.1
     - release 2.2
   * - ``KCOEF`` code 12
     - ``k = 12``, ``a = 2^-3``
     - ``k = 17`` (fc17), ``a = 2^-4.25``
   * - ``KCOEF`` code 14
     - ``k = 14``, ``a = 2^-3.5``
     - ``k = 19`` (fc19), ``a = 2^-4.75``
   * - masks
     - release 2.1's
     - M2 to M7 and the vias V1 to V6 (``views/eco2/mask_changes.txt``)

Changes from release 2.0
========================

Release 2.1 is a new layout at the same outline and pins, for power and area.
The function at the ports and every cycle count are those of release 2.0,
but for the history write of the last row.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
     - release 2.1
   * - SRAM clocks
     - Every SRAM clock pin ran on every edge, and each pin drew 2.69 mW by
       the abstract views.
     - Each SRAM clock pin has a gate of its own, open only in the cycles
       that access the macro (section "Power").
   * - enable registers
     - A feedback multiplexer on a free-running clock.
     - Clock gates inferred by synthesis for every enable that three or
       more bits share (section "Clock gates").
   * - scan chains
     - Stitched by place before the clock tree, a third of the links
       between two leaf buffers.
     - Put in order along the tree once it stands (section "Clock tree").
   * - hold repair
     - 15 ps of margin before and after routing, 50 ps of SRAM hold.
     - Zero before routing, 5 ps in the routed repair, and the SRAM hold
       figure raised by the 10% derate of a typical-only view.
   * - history write
     - A scan or register read of the history that took the port while the
       filter was in ``F_WRITE`` without a commit wrote the uncommitted
       result into the entry it read.
     - The write enable carries the commit (review finding R45).

Changes from release 1.1
========================

Release 2.0 is a new layout at the same outline and pins, with new RTL in
the tone path, the transform's load input and the register reset. Each item
names the 1.1 behaviour and what replaced it.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 2.0
   * - write-back acceptance
     - A group was taken only when the banks of both its pairs were free in
       the same cycle. A cancelled resource took up to 598 extra cycles under
       beats with gaps.
     - Each pair takes its half of a group from a queue of its own (section
       "Write-back acceptance"). The worst loss of a write-back is 25 cycles
       in unit runs, against the bank-cycle bound of 22.
   * - pair of a beat
     - Bank bits 1:0 were ``b[1:0]``, so every start beat wrote pair 0.
     - Ingress writes its beats into the pairs in turn and each half keeps
       its rotation (section "Tone bank map"), so no beat pattern writes a
       pair twice in four cycles.
   * - load
     - A load that met ingress could end a cycle or two late, and the
       resource took 577 or 578 cycles.
     - The transform starts the next load three cycles early and queues its
       groups (section "Load under ingress"). A cancelled resource pays the
       three cycles.
   * - register port in a register reset
     - An acknowledge could still be raised at the first ``ctrl_clk`` edge
       after ``ctrl_rst_n`` fell and complete its access.
     - No acknowledge raised at that edge or later reaches the port until the
       reset has ended (section "Clocks and resets").
   * - ``KCOEF`` in a register reset
     - An occasion that started in the two ``clk`` edges after the reset
       cleared ``KCOEF`` could take a wrong coefficient, and software had to
       clear ``CTRL.enable`` before a deliberate reset.
     - The sequencer holds the enable from the second ``clk`` edge of the
       reset until ``reg_if`` has left reset and the enable reads 0, so no
       occasion takes a coefficient that is changing. ``KCOEF`` may change
       only while ``CTRL.enable`` is 0.
   * - throughput figures
     - ``resource_cycles`` and ``cancel_cycles`` were means, and resources
       that met ingress were left out.
     - Both are the largest span of any resource of a run, ingress included,
       and every run fails a resource above its budget.
   * - spare cells
     - None, so release 1.1 was a base-layer ECO.
     - 24 groups of 17 cells on the base layer (*Wildebeest-MEAS integration
       notes*, section "Spare cells").

Changes from release 1.0
========================

Release 1.1 is a functional change of release 1.0 that leaves the datapaths
as they were. Each item below names the 1.0 behaviour and what replaced it.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - ``occasion`` field of the reports
     - The sequencer rebuilt the half that ingress took from ``half_full``
       and ``half_filling``. A frame error within three cycles of the end of
       another occasion could mislead it, and reports then carried the wrong
       ``occasion`` field.
     - Ingress passes the half with ``occasion_accepted`` (section
       "Occasions and the tone buffer").
   * - ``CAPTURE`` write during a capture pass
     - A re-arm while a pass ran let that pass go on writing the tap store.
       A write in the same cycle as a capture start dropped the start, but
       the pass still wrote the store and the capture stayed armed.
     - The write always wins. The pass writes nothing from the edge of the
       write on and never sets ``full`` (section "Capture").
   * - ``STALL_CYCLES``
     - Counted the load's waits, the cycles in which a write-back write was
       blocked and those in which the next write-back group waited on a bank
       that ingress wrote next. The cycles in which the write-back's reads
       refilled after such a wait were not counted, so one write-back of 64
       groups that took 120 cycles read 8.
     - Counts every cycle that the write-back loses, so that the count of a
       write-back is its span less its span without ingress (section "Bank
       conflicts"). The load is counted as before. In the testbench's
       workload run the register now reads 58 where release 1.0 read 8.
   * - register port in a register reset
     - ``reg_if`` could acknowledge at the first two ``ctrl_clk`` edges after
       ``ctrl_rst_n`` fell, because ``reset_sync`` takes two edges to assert
       its output.
     - ``reg_if`` gives no acknowledge from the second edge on, using the
       first release flop of ``u_rst_ctrl`` (section "Clocks and resets").
   * - start beat while ``CTRL.enable`` is clear
     - The start beat was dropped, and an open occasion took the beats after
       it as its own. Its half turned full with tones of two occasions and
       was measured under the first one's number, and ``FRAME_ERRORS`` did
       not count it.
     - The start beat abandons the open occasion and counts in
       ``FRAME_ERRORS`` whether ``CTRL.enable`` is set or not. Only opening
       an occasion needs the enable, so with it clear the beats after the
       start beat are ignored until a start beat arrives with the enable set
       (section "Occasions and the tone buffer").
   * - cancelled resource under ingress
     - About 534 cycles under an occasion at the full rate. Beats with gaps
       were said to cost more, with no figure.
     - Unchanged in the RTL. Section "Known limitations" gives the worst
       case over beat patterns, about 598 cycles with two beats and a gap,
       and the bound that limits it.
