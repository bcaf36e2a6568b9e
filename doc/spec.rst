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

The block is flat, in ASAP7, with a 1.0 GHz core clock (``clk``) and a 250 MHz
register clock (``ctrl_clk``) that is asynchronous to it. The parameter
``LANES`` is the number of butterflies per cycle. It was planned for 1 or 2,
but only ``LANES = 2`` is built. Elaboration refuses any other value, because
the threshold pass and the fused inverse stage need four words a cycle. The
reference model in ``model/`` implements this document bit for bit, and every
expected value in the testbench comes from it.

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
     - 1.0 ns
     - everything but the register file
   * - ``ctrl_clk``
     - 4.0 ns, asynchronous to ``clk``
     - ``reg_if`` only

Each reset passes through a ``reset_sync`` in the clock domain that uses it.
A ``reset_sync`` is two flops with asynchronous clear, released
synchronously, followed by two ordinary flops of the same clock. Only the
output of those two flops is used, as a synchronous active-high reset, as the
force-open of the clock gates and as the port blocking. The asynchronous
assertion therefore never reaches the D input of a functional flop, and an
access in flight is dropped whole rather than in part. A reset takes effect
two edges after its input falls, and the logic leaves reset four edges after
the input rises.

.. list-table:: Reset chains
   :header-rows: 1

   * - instance
     - input
     - clock
     - resets
   * - ``u_rst_core``
     - ``rst_n``
     - ``clk``
     - the core, and opens the clock gates
   * - ``u_rst_ctrl``
     - ``ctrl_rst_n``
     - ``ctrl_clk``
     - ``reg_if``
   * - ``u_rst_handshake``
     - ``ctrl_rst_n``
     - ``clk``
     - the core's half of the register handshake

.. list-table:: What each reset clears
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_n`` (core)
     - engine, sequencer, ingress counters and tone-buffer ownership, report
       FIFO, history valid bits, capture state, status counters
     - register file, resource map and history SRAM contents, the core's half
       of the handshake
   * - ``ctrl_rst_n``
     - register file, ``reg_if``'s half of the handshake, and the core's half
     - everything else

The core's half of the handshake is not on the core reset, so an access that
the core has accepted before a core reset completes with valid data. A
crossing access that arrives during a core reset waits until the reset ends.
``tone_valid`` is ignored and ``rpt_valid`` is low while the core is in reset.

Clock gates
-----------

Units are clocked through ``clock_gate`` (an ICG with its test enable on
``scan_en``). Each gate is forced open while the core reset is asserted,
because every flop resets synchronously and needs edges to clear. The
sequencer drives the three enables.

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
     - an occasion is in progress, a result is filtered, history is read, or
       a map write or entry copy is recorded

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
The sequencer releases it two edges after the history write of that last
resource.

- A beat with ``start`` set opens an occasion. If a half is free, the
  occasion takes it (the lower half when both are free) and its beat counter
  starts at 0. A half released in the same cycle as the start beat counts as
  free.
- If neither half is free, the whole occasion is dropped, every beat up to
  the next ``start`` is ignored, and ``OVERRUN_COUNT`` is incremented.
- A ``start`` beat that arrives while a half is still filling abandons that
  occasion. The half becomes free again, ``FRAME_ERRORS`` is incremented, and
  the new occasion is handled as above.
- A valid beat without ``start`` when no occasion is open, or after beat 511,
  is ignored.
- The half becomes full at the edge at which beat 511 is written into its
  bank, and ``half_filling`` stays high until then. Full halves are measured
  in the order in which they filled.

While ``CTRL.enable`` is clear, ``start`` beats have no effect and are counted
nowhere, but an occasion already filling goes on filling. A full half waits
until ``CTRL.enable`` is set before it is measured, while an occasion already
being measured is finished. An occasion that is being measured is never
overwritten, because ingress only writes into a free half.

Tone bank map
-------------

The tone buffer consists of eight banks of 256 x 64 bits. A word holds two
adjacent tones, the even one in bits 31:0 (I in 15:0) and the odd one in bits
63:32. Beat ``b`` of the occasion in half ``h`` writes word ``w`` (0 for lanes
0 and 1, 1 for lanes 2 and 3) into

- bank ``(b + 4w + 4*b[7]) mod 8``,
- address ``128h + 64w + b[8:3]``.

Ingress therefore writes two banks per beat, ``k`` and ``k+4`` for some ``k``.
The map is a bijection between (beat, word) and (bank, address) within a
half, because ``b[2:0]`` is recovered from the bank once ``w`` and ``b[7]``
are known.

Since a stride is a multiple of four, every estimate of a resource lies in the
same lane, so ``w`` is fixed and consecutive estimates are ``d = s/4`` beats
apart (1 or 3). Bank bits 1:0 are ``b[1:0]`` and bank bit 2 is
``b[2] ^ w ^ b[7]``.

- The load reads estimates ``4g`` to ``4g+3`` as group ``g``. They lie on
  beats ``b``, ``b+d``, ``b+2d`` and ``b+3d``, whose ``b[1:0]`` take four
  different values for ``d = 1`` and for ``d = 3``, so the four reads fall
  in four banks.
- The cancellation write-back handles estimates ``k``, ``k+1``, ``k+128`` and
  ``k+129`` as one group, on beats ``b``, ``b+d``, ``b+128d`` and ``b+129d``.
  Adding ``128d`` keeps ``b[2:0]`` and flips ``b[7]``, so estimates ``k+128``
  and ``k+129`` lie in the partners (bank + 4) of the banks of ``k`` and
  ``k+1``. The group takes two whole pairs, ``P = b mod 4`` and ``P ± 1``.
  The next group is ``2d`` beats on, which moves both pairs by 2 mod 4, so
  groups an odd number apart use disjoint banks. The write-back reads group
  ``n`` while it writes group ``n-3``, and each cycle's four reads and four
  writes fall in eight distinct banks.

Without the ``4*b[7]`` term, ``k`` and ``k+128`` would share a bank.
``scripts/bank_map_check.py`` checks every start tone and both strides, with
the writes one and three groups behind the reads (262,144 load groups and
262,144 write-back groups), and fails on any repeated bank. With
``--broken`` it drops the ``4*b[7]`` term and reports 259,536 conflicts.

Bank conflicts
--------------

Ingress always wins a bank. The engine's access register of a bank takes a
read only when ingress leaves that bank free in the next cycle, so no read is
lost.

- A load read that meets an ingress write waits for that word only. The load
  reads out of order from a window of two groups (eight estimates) and
  restores the order in three group slots before the descrambler.
- A write-back write that meets an ingress write waits in its bank's access
  register, and that bank takes no new read meanwhile. A group's reads start
  only when all its banks are free.

``STALL_CYCLES`` counts each cycle in which the oldest load group cannot
finish its reads because ingress writes one of its banks in the next cycle,
a write-back write is blocked, or the next write-back group waits on a bank
that ingress writes next.

.. list-table:: Measured in the testbench (cycles)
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
filtered RSRP, the lower index on a tie. A group with no such entry has no
leader this occasion, so the first occasion after a map change measures
without cancellation.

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
forward stage 0, which starts in the slot after the last group.

The threshold pass reads group ``n`` in the same slot in which the next load
writes it, and the load's write lands six edges after that read is sampled.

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
   * - ``F0 + 503``
     - ``fft_load_ready`` rises (forward stage 7, slot 55)
   * - ``F0 + 504``
     - ``res_start`` of the next resource
   * - ``F0 + 512`` to ``F0 + 575``
     - threshold pass, with the next load's groups in the same slots
   * - ``F0 + 576``
     - forward stage 0 of the next resource
   * - ``F0 + 581``
     - ``result_valid``

An uncancelled resource takes 64 + 512 = 576 cycles from the start of its load
to the start of the next.

A cancelled resource runs the fused stage from ``F0 + 512`` and inverse stage
``s`` from ``F0 + 512 + 64(s - 1)``. Its beats leave six cycles after their
slots, and ``fft_load_ready`` rises when the last beat is taken. The first
group of the next resource arrives 9 cycles later, or later still if
``cancel_idle`` is not yet high. The transform adds 448 + 6 + 9 = 463 cycles
to the uncancelled figure, which leaves 49 for the canceller's
read-modify-write within the 512 cycles budgeted for a cancellation. Each
refused inverse beat adds one cycle.

A captured resource adds the 256-cycle capture pass plus 8, that is 264.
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
coefficient ``k`` (0 to 15) is the occasion's layer field of ``KCOEF``, taken
when the sequencer starts the occasion's scan, and
``a = 2^(-k/4) = 2^(-(k>>2)) * c[k & 3]`` with
``c = {32768, 27554, 23170, 19484}`` (Q1.15).

For a measurement ``M`` (Q8.8) and ``Mx = M << 8``:

- valid clear: ``F = Mx``, valid is set and the report has ``first`` set;
- valid set: ``F = F + rnd((Mx - F) * c[k&3], 15 + (k>>2))``.

A measurement with ``rsrp_lin = 0`` (no surviving tap) never updates F or the
valid bit, so a missed detection does not drag the filter down. It is
reported with the unchanged F when valid is set. When valid is clear it is
reported with ``first`` set and with ``rsrp_now`` and both filtered fields at
-32768.

The history SRAM word is ``{16'b0, F_sinr[23:0], F_rsrp[23:0]}``.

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
reference and subtracts them from the tone in place:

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
     - data, and the occasion decision (write, beat, half, last beat)
   * - 2
     - station B
     - data, the banks of the beat (``ingress_busy_next``), word order and
       row
   * - 3
     - bank write registers
     - write enable, address and word of each bank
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

One module per file in ``rtl/``.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``tone_ingress``
     - port register, stations A and B, bank write registers, occasion
       ownership, overrun and framing counts
   * - ``tone_buffer``
     - eight tone banks, load reads through the reorder window, the
       write-back's bank accesses, stall count
   * - ``seq_gen``
     - ``c_init``, Gold sequence at 32 positions a cycle, two reference
       registers
   * - ``descrambler``
     - ``y * (a - jb)`` for four tones a cycle
   * - ``fft_engine``
     - working buffer and its bank map, butterflies and tap powers, twiddle
       ROM, load, forward, inverse, threshold pass and capture pass
   * - ``threshold_unit``
     - noise sum, floor, threshold, survivors and ``rsrp_lin``, inside
       ``fft_engine``
   * - ``canceller``
     - remodulation of the inverse stream, the write-back's subtraction, tap
       store
   * - ``l3_filter``
     - dB conversion, filter, history SRAM and valid bits
   * - ``report_if``
     - report FIFO, valid/ready port register
   * - ``sequencer``
     - resource map SRAM, scan and order, resource starts, half release,
       core-side registers and counters, capture arming, clock gate enables
       and the core half of the register handshake
   * - ``reg_if``
     - register file in ``ctrl_clk``, the ``ctrl_clk`` half of the handshake
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - ICG, two-flop synchronizer, reset synchronizer followed by two flops
   * - ``sram_256x64``, ``sram_128x64``, ``regfile_64x64``
     - macro wrappers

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

Ingress writes (``tone_ingress`` to ``tone_buffer``). ``ingress_bank_we``
(8), ``ingress_bank_addr`` (8 x 8) and ``ingress_bank_data`` (8 x 64) drive
the tone banks directly. ``ingress_busy_next`` (8) marks the banks that
ingress writes in the next cycle.

Load read (``tone_buffer`` to ``descrambler``). ``desc_valid`` marks a group
on ``desc_tones`` (4 x 32, tones in the format of ``tone_data``, estimate
``4g`` in the low bits, zero for ``i >= N``). ``desc_group`` (6) names the
group that leaves next, so that the descrambler registers its eight reference
bits at the same edge as the tones.

Load stream (``descrambler`` to ``fft_engine``). ``load_valid`` marks a
group, and ``load_data`` holds estimates ``4g`` to ``4g+3`` of group ``g`` in
order, each ``{im[17:0], re[17:0]}`` with estimate ``4g`` in the low bits.
Groups arrive in order 0 to 63, with gaps while the tone buffer waits on
ingress, and estimates ``i >= N`` are zero.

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
(valid/ready, ``wb_ready`` combinational) pass one group with ``wb_tone``
(4 x 11, the tone of each estimate), ``wb_mask`` (4, the estimates below N)
and ``wb_corr`` (4 x ``{im[16:0], re[16:0]}``, the correction
``rnd(z, 5)``). The tone buffer shows each bank's read word on
``wb_bank_word`` (8 x 64) with its correction on ``wb_bank_corr`` (8 x 34),
and the canceller returns the word to write on ``wb_bank_new`` (8 x 64) in
the same cycle. ``wb_idle`` is high when no write-back access is left in the
banks.

Capture stream (``fft_engine`` to ``canceller``). ``capture_valid``,
``capture_tap`` (8) and ``capture_data`` (``{im[23:0], re[23:0]}``), one tap a
cycle during the capture pass, after which ``fft_load_ready`` rises.

Occasions (``tone_ingress`` to ``sequencer``). ``half_full`` (2),
``half_filling`` (2), ``half_older`` (1, the half that filled first when both
are full), ``half_layer`` (2 x 3), ``half_slot`` (2 x 8), ``half_symbol``
(2 x 4). The sequencer answers with ``half_release`` (2, one-cycle pulses)
and ``ingress_enable``. ``occasion_accepted``, ``occasion_overrun`` and ``occasion_frame_error``
are one-cycle pulses for the counters.

Tap-store reads (``sequencer`` to ``canceller``). ``tap_read`` is held with
``tap_address`` (8) until ``tap_read_done`` pulses with ``tap_data`` (64).

History (``sequencer`` and ``l3_filter``). During the scan ``scan_read`` and
``scan_index`` (7) read one entry a cycle, and ``scan_rsrp`` (24) and
``scan_history_valid`` follow one cycle later. A register read holds
``hist_read`` with ``hist_index`` (7) until ``hist_read_done`` pulses with
``hist_data`` (64) and ``hist_valid``. ``filter_k`` (4) is the occasion's
coefficient. ``map_write`` with ``map_write_index`` (7) pulses for every
register write to a map entry, and ``entry_copy`` with ``entry_copy_index``
(7) when an entry is copied for a measurement. ``filter_busy`` is high while
a result is being filtered.

Reports (``l3_filter``, ``report_if`` and ``sequencer``). ``report_push``
pulses with ``report_word`` (64). ``report_pop`` pulses when a report moves
from the FIFO to the port register and ``report_sent`` when one leaves
through the port.

Stall count (``tone_buffer`` to ``sequencer``). ``stall_cycle`` is high in
each cycle that ``STALL_CYCLES`` counts (section "Bank conflicts").

Register crossing (``reg_if`` and ``sequencer``). ``cross_req``,
``cross_we``, ``cross_addr`` (12) and ``cross_wdata`` (32) come from
``ctrl_clk``, and ``cross_ack`` and ``cross_rdata`` (32) go back from
``clk``, as a four-phase handshake. ``cfg_enable`` passes a ``sync_2ff`` in
the sequencer. ``cfg_kcoef`` (32) is sampled directly (section "Known
limitations").

Floorplan
=========

The block is one rectangle, 1.5 times as wide as it is tall. The eight tone
banks and the tap store stand in three columns along the west edge (the tone
field), and everything else sits in the main field to the east. The tone input
and the reports enter and leave on the north edge, the register port, clocks,
resets and scan on the south edge. Signals route on M1 to M7, and M8 and M9
carry only power.

We keep the memories to one side for the same reason as the floorplan in
*Buffering strategy and floorplan optimization for feedthroughs in a
partition*, section "Everything to the side". The placer gets one large
rectangle of rows, and the bus stations are placed by rule instead of
depending on where the memories fall.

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

The unit estimates give about 50,000 cells, or about 7,000 um2 at an average
of 0.14 um2 a cell. That makes a core of 28,800 um2 and a die of
213.84 x 142.56 um. We take 216 x 144 um as the provisional outline, which is
the 52% outline for 7,400 um2 of cells. Halos take about 1,650 um2 of the
core, so at 7,000 um2 of cells the rows outside the macros start about 35%
full.

The tone field also sets a least height. Three banks on a 43.2 um stack pitch,
the top halo and at least 4 um of rows above them need a core of 134.4 um, so
the die is never lower than 138.78 um (208.17 x 138.78 um), whatever the cell
area.

.. list-table:: Outline against the cell area at 52%
   :header-rows: 1

   * - cells (um2)
     - die (um)
   * - 6,000 or less
     - 208.17 x 138.78 (tone field floor)
   * - 7,000
     - 213.84 x 142.56
   * - 7,400
     - 216.00 x 144.00
   * - 8,000
     - 220.32 x 146.88
   * - 9,000
     - 226.80 x 151.20

The synthesized netlist measures 8,410 um2 of cells, so the 52% outline is
223.56 x 149.04 um (core 219.24 x 144.72 um). This outline does not route yet:
only M6 crosses tone columns 2 and 3 from east to west, and at 56% placed
utilization every horizontal layer overflows while the vertical ones keep a
third of their tracks (run record r04). Until the floorplan or the tone
buffer is reworked, the flow lays the design out at 36% starting utilization,
267.30 x 178.20 um, and the 52% outline stays an open target. No RTL freeze
is declared while it is open.

The floorplan stage computes the outline from the netlist it reads, so it
follows the measured area until RTL freeze and is fixed from then on. Note
that the netlist is measured before the scan swap, which adds about 0.09 um2 a
flop (``SDFHx1`` over ``DFFHQNx1``), about 700 um2 for 8,000 flops, and that
repair and hold buffers add more. The 52% leaves room for both. A ratio of 1.5
and an area overhead well above 20% are also where
*Profiling FPGA floor-planning effects on timing closure*, section "Submodule
Floor-planning Guidelines", found timing least sensitive to the region's
shape.

Tone field
----------

The tone field holds three columns of three ``fakeram_256x64``. Every pin of
this macro is on one M4 edge, under an obstruction of M1 to M4 over the whole
macro, so a column can only be reached from the side its pins face. From the
bottom of each macro the edge carries the read data (0.05 to 18.2 um), the
write data (19.1 to 37.3 um), the address, ``we_in``, ``ce_in`` and ``clk``
(41.7 um).

.. list-table:: Tone field at the provisional outline
   :header-rows: 1

   * - column
     - x (um)
     - orientation
     - pins face
     - macros, bottom to top
   * - 1
     - 2.16
     - MY
     - east, into channel 1
     - banks 0, 1, 2
   * - 2
     - 36.94
     - R0
     - west, into channel 1
     - banks 3, 4, 5
   * - 3
     - 53.66
     - MY
     - east, into the main field
     - banks 6, 7, tap store

Column 1 is flush with the west core edge. Column 2 faces it across channel 1,
which is 18.06 um wide and holds 14.04 um of rows between two 2 um halos.
Column 3 sits back to back with column 2. The macros of each column start at
y = 2.16, 45.36 and 88.56 um, on a pitch of 43.2 um (the least multiple of the
2.16 um stack grid above 42 um, which keeps the M4 pins on track). Macros in a
column are 1.2 um apart, so their halos overlap and no row is placed between
them.

Channel 1 is the only way into columns 1 and 2, so it holds the bank
registers, the read registers and the select for banks 0 to 5, and station B
of the tone bus. The same registers for banks 6 and 7 sit in the main field
beside column 3. The field ends at x = 72.38 um (with the halo) and at
y = 132.56 um. The 9.28 um of rows above it hold the tone port register and
station A.

By estimate, channel 1 takes about 2,000 flops (read, access, bank write and
select registers of six banks, and station B), the read-modify-write adders of
six banks and the hold buffers at six banks' inputs, about 1,150 um2 in
1,830 um2 of rows, or 63%. That is well above the rest of the block. If
placement finds the channel over 70%, the rows are widened to 18 um, which
moves the field edge 4 um east and costs no outline.

Main field
----------

The working buffer is a 2 x 2 group of ``fakeregfile_64x64`` in the middle of
the main field, two columns back to back with the pins facing out (the west
pair in R0, the east pair in MY). The butterfly lanes sit on either side, so no
working-buffer wire is longer than about 30 um. The descrambler sits between
the tone field and the transform, and the canceller beside it.

The resource map (``fakeram7_128x64``) sits on the south edge below the east
side of the working buffer, beside the sequencer and ``reg_if``. The filter
history sits on the east edge with its bottom at 55% of the core height,
beside the filter and the report FIFO, which drives the report pins in the
north-east. Both face west, towards the logic that uses them.

Pins
----

The north edge carries two groups of pins on M5 at a pitch of 0.576 um. The
tone group starts 1 um inside the west core edge and the report group ends
1 um inside the east core edge, with a gap between them. The order within each
group is the front end's and is held as a table. The south edge carries the
clocks and resets just east of the tone field, the register port from there to
the resource map, and the scan pins anywhere along it. Pin positions and their
timing are given in *Wildebeest-MEAS integration notes*, sections "Ports" and
"Timing at the ports".

The front end interleaves ``tone_data`` by lane, so bit ``j`` and bit
``j + 64`` are two pins apart. These two are exactly the inputs of the write
select of bank bit ``j`` (the word of a bank is lanes 0 and 1 or lanes 2 and
3), so the order holds no hazard for the banks. What remains of the crossing
is spatial, because 128 bits spread over 83 um of edge must funnel into
channel 1 and into the rows beside column 3. Stations A and B take that up
(section "Bus plan").

Halos, channels and rows
------------------------

- Every macro has a 2 um halo on all sides.
- A channel between two macros is at least 8 um wide, or the macros abut
  (as in a column, where their halos overlap).
- No row shorter than 14 um is kept beside a macro, because such a piece gets
  no tap cell.
- Repeaters and bus registers stand only in rows (channel 1, the strip above
  the tone field and the main field), never over a macro.
- M4 runs only in channels and in the main field (the macros block M1 to M4).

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
27 mW of it in the tone field. These figures rest on abstract SRAM models and
are estimates. The cells' power comes from the workload run's activity. A
first-order sum along the path from the M9 pins down through the via arrays
and straps to one bank gives about 3 mV on each rail, most of it in the V5 and
V6 arrays and the M6 straps, so the grid pitches are set by routing and not by
IR. This too is an estimate until the sign-off analysis runs.

Clock tree
==========

``clk`` has one tree from its pin on the south edge, just east of the tone
field. Its sinks are about 8,000 flops (estimate), the three clock gates and
the 19 SRAM clock pins (nine tone and tap banks, two for each working-buffer
bank, the resource map and the history). ``ctrl_clk`` has a tree of its own
over ``reg_if`` (about 150 flops) near the register pins. The two clocks are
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

The SRAM clock pins are leaves of the register tree, balanced to the same
insertion as the flops around them. Note that the tree builder, left alone,
puts them on a macro tree of their own with a different insertion, and the
difference turns into hold buffers at every SRAM input. The clock tree stage
therefore takes the SRAM clock pins off before it builds the tree and connects
each to a leaf buffer of its own afterwards. An SRAM clock pin loads 25 fF,
fifty flops' worth, which is why it gets its own buffer.

The three clock gates (``u_gate_transform``, ``u_gate_reference``,
``u_gate_filter``) are placed at the centre of the registers they drive, and
the tree is built through them. The working-buffer banks sit behind
``u_gate_transform`` and the history behind ``u_gate_filter``. Because a gate
is clocked earlier than its flops by the depth of the tree below it (about
150 ps), its enable has that much less than a cycle. The enables must
therefore come from flops near the gate.

Hold at the SRAM inputs is the tightest hold check in the block. The SRAM
views are typical only and ask for 50 ps of hold at every corner, while a
scan flop at the fast corner gives about 36 ps from clock to output. With
10 ps of hold uncertainty and the skew, each SRAM input needs two to four hold
buffers, about 1,100 inputs in all. Those of banks 0 to 5 land in channel 1
and are counted in its density above. These figures rest on the typical-only
SRAM views and are estimates.

In scan shift both clocks run at 100 MHz through the same trees, with
``scan_en`` at 1 opening every clock gate. ``scan_en`` gets a buffer tree of
its own, because it reaches every flop and gate.

Bus plan
========

Four buses cross the block: the tone input from the north pins to the eight
tone banks, the tone-buffer read from the banks to the descrambler, the
canceller write-back from the remodulator to the banks, and the reports from
the report FIFO to the north-east pins. Each runs through fixed stations, each
stage between stations fits one cycle at the slow corner, and the routed design
is measured against this section.

The tables in this section are printed by ``scripts/bus_plan.py plan --rst``
from the kit's files. Rerun it when the outline or a cell choice changes.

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

For example, M7 carries the tone bus down the field with 12.5 ohm/um and
0.238 fF/um, so a BUFx6f every 155 um costs 0.57 ps/um. The 144 um from the
north edge to the south bank would take 83 ps from one BUFx6f, but its far end
would see 104 ps of slew, so it needs one repeater mid-way (98 ps in all).
Either way the wire costs a tenth of the cycle. The four-cycle tone latency
(section "Fixed latencies") is therefore not set by wire delay. It comes from the front end's timing contract
and the bank write select, and the stations keep every stage short enough to
need no repeater between its two registers.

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
   * - tone input
     - north pins to the 8 tone banks
     - port register and station A in the rows above the tone field, station B
       in channel 1, bank write registers beside each bank's write pins
       (channel 1 for banks 0 to 5, beside column 3 for banks 6 and 7)
     - M5 and M7 down the field, M6 across it once (over columns 2 and 3, to
       banks 6 and 7)
   * - tone-buffer read
     - banks to the descrambler
     - read registers beside each bank's read pins, selects in channel 1
       (pairs 0 and 1) and beside column 3 (pairs 2 and 3), descrambler input
       register
     - M6 over columns 2 and 3, M4 only in channels and the main field
   * - canceller write-back
     - remodulator to the banks
     - remodulator output register, bank access registers
     - M6 over columns 2 and 3, M4 only in channels and the main field
   * - reports
     - report FIFO to the north-east pins
     - FIFO entries with their read select, report port register
     - M5 and M7

Station B is a single register row in channel 1, where six of the eight banks
it feeds are. A second copy beside column 3 would shorten the stage to banks 6
and 7 by 47 um, but the budget below shows that it isn't needed, so the 128
extra flops are not built.

The write-back's read-modify-write adders have both ends in the bank
registers, so they are placed in channel 1 (and beside column 3) with them.
Only the correction and the tone index cross the field.

Stage budgets
-------------

Every stage has one cycle of 1000 ps less 30 ps of setup uncertainty and a
clock allowance of 70 ps (40 ps of skew, and 10% of a 300 ps insertion for the
late launch and early capture derates). The capturing flop's setup is 26 ps
(SDFHx2), or 55 ps at an SRAM (50 ps with its 10% derate). The launch is
85 ps from a flop or 218 ps from an SRAM, and every delay on the way is late
derated by 5% (10% for the SRAM).

- ``required = 1000 - 30 - 70 - setup``, less the port delay for a port
  stage (400 ps for the tone input, 450 ps for the reports)
- ``arrival = 1.05 (clock to output + wire + logic)``, with ``1.10 x 218 ps``
  in place of the first term for an SRAM launch

The length is the worst Manhattan distance between the planned places of the
stage's two ends at the provisional outline. The wire column includes its
repeaters, the first of which stands beside the launching register. The logic
column is a planning allowance: 40 ps for a 2:1 select, 60 ps for the read
selects, 100 ps for the FIFO read select, 160 ps for the report port's load
decision and its fan-out, 150 ps for the write-back's bank decode and 250 ps
for its ready decision, and 100 ps of hold buffers at every SRAM input.
Stages at an SRAM rest on the typical-only views and are estimates.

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
     - 7
     - 1
     - 29
     - 0
     - 62
     - 474
     - 411
   * - tone input
     - port register to station A
     - M6
     - 84
     - 1
     - 51
     - 0
     - 142
     - 874
     - 731
   * - tone input
     - station A to station B
     - M5
     - 115
     - 1
     - 74
     - 0
     - 167
     - 874
     - 707
   * - tone input
     - station B to bank write register
     - M5
     - 93
     - 1
     - 61
     - 40
     - 195
     - 874
     - 678
   * - tone input
     - bank write register to bank
     - M4
     - 18
     - 1
     - 32
     - 140
     - 269
     - 845
     - 576
   * - tone-buffer read
     - bank to read register
     - M4
     - 18
     - 1
     - 32
     - 40
     - 315
     - 874
     - 559
   * - tone-buffer read
     - read register to select
     - M6
     - 112
     - 1
     - 62
     - 60
     - 217
     - 874
     - 657
   * - tone-buffer read
     - select to descrambler input register
     - M6
     - 52
     - 1
     - 40
     - 60
     - 194
     - 874
     - 679
   * - canceller write-back
     - remodulator output to bank access register
     - M6
     - 124
     - 1
     - 67
     - 150
     - 317
     - 874
     - 557
   * - canceller write-back
     - write-back ready, there and back
     - M6
     - 248
     - 2
     - 134
     - 250
     - 492
     - 874
     - 381
   * - canceller write-back
     - bank access register to bank
     - M4
     - 18
     - 1
     - 32
     - 140
     - 269
     - 845
     - 576
   * - reports
     - FIFO to report port register
     - M5
     - 71
     - 1
     - 51
     - 100
     - 247
     - 874
     - 627
   * - reports
     - report port register to pin
     - M5
     - 5
     - 1
     - 28
     - 0
     - 176
     - 450
     - 274
   * - reports
     - rpt_ready to FIFO and port register
     - M5
     - 70
     - 1
     - 50
     - 160
     - 253
     - 424
     - 171
   * - working-buffer loop
     - working buffer read
     - M4
     - 30
     - 1
     - 35
     - 40
     - 319
     - 874
     - 555
   * - working-buffer loop
     - working buffer write
     - M4
     - 30
     - 1
     - 35
     - 140
     - 273
     - 845
     - 572

Every stage meets its cycle with at least 171 ps to spare. The tightest are the
ones next to the ports, where the neighbours' 400 and 450 ps come off the
cycle, and the write-back's ready decision, whose round trip from the canceller
to the bank registers and back is the only stage that needs a repeater
between its registers.

Two effects are not in the table. Bus delay over long parallel runs is
dominated by crosstalk at the slow corners (*Buffering strategy and floorplan
optimization for feedthroughs in a partition*, section "Scenario 3 - Low
voltage and slew, cold temperature, Cmax corner"), and our timing counts the
coupling as grounded. If both neighbours switch against a wire, its coupling
doubles and its wire delay grows by up to half. That costs the ready round
trip 65 ps and no other stage more than 38 ps, all well inside the slack. A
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

Tracks over the tone field
--------------------------

Over the field's 130.4 um height M6 has 2,037 tracks, of which the straps
leave about 1,770. The crossings of columns 2 and 3 need about 600: 140 for
the tone bus to banks 6 and 7, 210 for the read (banks 2 and 3 to their
selects, and the pair 0 and 1 selects to the descrambler), 185 for the
write-back correction and tone index, and 60 for control. That is a third of
the free tracks, so the M6 reserve over columns 2 and 3 needs no routing
blockage.

Down the field, M5 and M7 run over columns 1 and 2 as well as over channel 1,
about 1,700 free tracks across the three. The busiest cut, just above
station B, carries about 800 bits (the tone bus both ways from station B, the
read data of the upper banks and the write-back), under half.

Holding the routed design to the plan
-------------------------------------

``scripts/bus_plan.py measure`` reads the routed DEF and its SPEF, times each
stage at the slow corner between the registers named for it, and follows every
net from a stage's launching registers through buffers and logic to its
capturing registers. For each bus it reports the worst slack and the longest
distance from one driver to the next, and fails if a stage misses or a run is
longer than 121 um (122 um on a bus that uses no M4). The final run's record
keeps these two figures for every bus. So far it has run only on a placed
layout of an earlier netlist, so its register patterns are unproven until the
first routed run.

Known limitations
=================

- The noise window is kept clear of a path's leakage by the guard alone. No
  taper is built, so a strong path still raises the floor by several dB
  (section "Noise floor, threshold and sums").
- The sequencer is not told which half ingress took for an occasion. It
  rebuilds it from ``half_full`` and ``half_filling``, and a frame error
  within three cycles of the end of another occasion can mislead it, so
  that reports carry the wrong ``occasion`` field.
- ``KCOEF`` is sampled in ``clk`` without a synchronizer. It is safe only
  under the software rule in *Wildebeest-MEAS interface*, section "Register
  map", and the maximum delay on the crossing.
- ``u_gate_transform`` is open during the 96-cycle scan, when the transform
  has nothing to do.
- Re-arming ``CAPTURE`` while a capture pass runs still lets that pass write
  the tap store. A ``CAPTURE`` write in the same cycle as a capture start
  drops the start, so the pass writes the store but the capture stays armed.
- ``reg_if`` can still acknowledge an access within the first two
  ``ctrl_clk`` edges after ``ctrl_rst_n`` falls, before the reset reaches it.
- ``seq_gen`` steps over the 1600-position offset 32 positions a cycle
  instead of jumping with a fixed matrix. This costs 50 cycles of every
  reference, which the resource before it hides.
- ``report_if`` idles ``rpt_valid`` for a cycle after each transfer, so
  reports leave at most every other cycle.
- Under ingress bursts the write-back slows down to about half its rate (see
  the table in section "Bank conflicts"), so a cancelled resource can then
  take more than its 512 cycles.
- ``STALL_CYCLES`` counts only the cycles defined in section "Bank
  conflicts". A write-back under an ingress burst also loses cycles while its
  reads refill, which are not counted. In the testbench's workload one
  write-back of 64 groups took 120 cycles and the register read 8.
