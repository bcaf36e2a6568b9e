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
register clock (``ctrl_clk``) that is asynchronous to it. The sizing parameter
``LANES`` is the number of butterflies per cycle (2 as built, 1 accepted).
The reference model in ``model/`` implements this page bit for bit, and every
expected value in the testbench comes from it.

What software and the neighbours see at the ports and registers is in
*Wildebeest-MEAS interface*. This page covers the inside.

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

Each reset input enters its own domain through ``reset_sync`` (two flops with
asynchronous clear, released synchronously) and then through two ordinary
flops of the same clock. Only the output of those two flops is used, as a
synchronous active-high reset, as the force-open of the clock gates and as the
port blocking. The asynchronous assertion of ``reset_sync`` therefore never
reaches the D input of a functional flop, and an access in flight is dropped
whole rather than in part. A reset takes effect two ``clk`` edges after
``reset_sync`` asserts, and the logic leaves reset four edges after the
reset input rises.

``ctrl_rst_n`` is also brought into ``clk`` through a ``reset_sync`` of its
own followed by two flops. In the core it clears only the core's half of the
register handshake.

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
     - register file, ``reg_if``'s half of the handshake, and (through its own
       synchronizer) the core's half
     - everything else

The core's half of the handshake is not on the core reset, so an access that
the core has accepted before a core reset completes with valid data. The core
accepts no new register access while it is in reset. An access to the
resource map, history or tap store that arrives during a core reset waits
until the reset ends. ``tone_valid`` is ignored and ``rpt_valid`` is low
while the core is in reset.

Clock gates
-----------

Units are clocked through ``clock_gate`` (an ICG with its test enable on
``scan_en``). Each gate is forced open while the core reset is asserted,
because every flop resets synchronously and needs edges to clear.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - open while
   * - ``u_gate_transform``
     - ``fft_engine``, ``threshold_unit``
     - a resource is loaded, transformed, thresholded or cancelled
   * - ``u_gate_reference``
     - ``seq_gen``
     - a reference is being generated
   * - ``u_gate_filter``
     - ``l3_filter``
     - a result is filtered or history is accessed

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
``start + s*(N-1)`` is at most 2047. The sequencer skips an enabled entry
of the occasion's layer that is not valid and counts it in ``CONFIG_ERRORS``,
once per occasion.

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
     - occasions accepted before this one since the core reset, modulo 16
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
  starts at 0. If neither half is free, the whole occasion is dropped, every
  beat up to the next ``start`` is ignored, and ``OVERRUN_COUNT`` is
  incremented.
- A ``start`` beat that arrives while a half is still filling abandons that
  occasion. The half becomes free again, ``FRAME_ERRORS`` is incremented, and
  the new occasion is handled as above.
- A valid beat without ``start`` when no occasion is open, or after beat 511,
  is ignored.
- The half becomes full when beat 511 is written. Full halves are measured in
  the order in which they filled.
- While ``CTRL.enable`` is clear, ``start`` beats are ignored and counted
  nowhere.

An occasion that is being measured is never overwritten, because ingress only
writes into a free half.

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

The load reads estimates ``4g`` to ``4g+3`` in cycle group ``g``. For stride 4
they lie on consecutive beats of one lane, for stride 12 on beats three apart,
so the four reads fall in four distinct banks. The cancellation write-back
handles estimates ``k, k+1, k+128, k+129`` per cycle, which lie in banks
``B, B+1, B+4, B+5`` (stride 4). The script ``scripts/bank_map_check.py``
enumerates every start tone, both strides and every group of both orders, and
fails on any repeated bank. It is run by the testbench make target and was
seen to fail on a map without the ``4*b[7]`` term.

Ingress always wins a bank. A load read that meets an ingress write waits for
that word only, inside a reorder window of eight estimates. A cancellation
read-modify-write that meets an ingress write stalls the whole write-back for
that cycle.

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

Reference sequence
==================

The pseudo-random sequence is the Gold sequence of TS 38.211, section 5.2.1,
with ``Nc = 1600``. For a resource measured on slot ``n_s`` and symbol ``l``,

``c_init = (2^10 * (14*n_s + l + 1) * (2*n_id + 1) + n_id) mod 2^31``

as in TS 38.211, section 7.4.1.5.2. Estimate ``i`` uses the QPSK symbol
``m = floor(start / s) + i``, whose bits are ``c(2m)`` and ``c(2m+1)``. We
take tone 0 of the occasion as subcarrier 0 of common resource block 0, so
``floor(start / s)`` is the index ``m'`` of TS 38.211 for the first estimate.
The valid rule bounds ``m`` at 511, so the largest bit index used is 1023.

``seq_gen`` holds two 512-bit reference registers, so the next resource's
reference is generated while the one being cancelled is still read.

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
``W_im(k) = round(2^22 sin(2 pi k / 256))``, rounding half away from zero,
for the forward direction, and their conjugates for the inverse. The forward
twiddles carry the positive sign because the front-end FFT uses the usual
negative one, so a path delayed by d taps lands at tap d.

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
multipliers are free. They form the tap powers ``P_t = X_re^2 + X_im^2``
(unsigned, 48 bits) of the taps as they are written, and the noise sum.

Inverse transform
-----------------

The inverse is a radix-2 decimation in time, bit-reversed order in and natural
order out, without scaling. Stage ``s = 0`` to 7 has span ``S = 1 << s`` in
the bit-reversed address space and twiddle index ``k = (q mod S) << (7 - s)``
with the inverse twiddles:

- ``T = rnd(x[q+S] * conj(W(k)), 22)`` per part
- ``A = sat(x[q] + T)``, ``B = sat(x[q] - T)``

The inverse of the forward output returns ``e << 4`` up to rounding. Stage 0
pairs taps ``t`` and ``t + 128``. After thresholding at most one of the two is
non-zero (below), so stage 0 only copies or negates and is fused with
stage 1. Stage 7 is not written back. Its outputs, the reconstructed estimates
``k``, ``k+1``, ``k+128`` and ``k+129`` of each cycle (two butterflies),
stream to the canceller.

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
estimate (three standard deviations). G = 4 is the least guard we recommend. L falls only as 1/G, so a longer guard buys
little, and the bound holds for ``D <= 127 - 2G``. A taper of the estimates
would bring the error under 0.1 dB but would have to be undone in the
cancellation path, and is not built.

For an uncancelled resource the threshold pass reads every tap after stage 7,
in the order in which the next resource's load writes the working buffer, so
every tap is read before it is overwritten. For a cancelled resource the same
thresholding and sums are applied as the fused first inverse stage reads each
tap.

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
coefficient ``k`` (0 to 15) is the occasion's layer field of ``KCOEF``, and
``a = 2^(-k/4) = 2^(-(k>>2)) * c[k & 3]`` with
``c = {32768, 27554, 23170, 19484}`` (Q1.15).

For a measurement ``M`` (Q8.8) and ``Mx = M << 8``:

- valid clear: ``F = Mx``, valid is set and the report has ``first`` set;
- valid set: ``F = F + rnd((Mx - F) * c[k&3], 15 + (k>>2))``.

A measurement with ``rsrp_lin = 0`` (no surviving tap) is reported with
``rsrp_now`` and both filtered fields at -32768 (and ``first`` set) when valid
is clear, and with
the unchanged F when it is set. It never updates F or the valid bit, so a
missed detection does not drag the filter down.

The history SRAM word is ``{16'b0, F_sinr[23:0], F_rsrp[23:0]}``.

The report carries ``rnd(F, 8)`` saturated to 16 bits. A core reset clears
every valid bit. A register write to either half of a map entry clears that
entry's valid bit. If the write lands while that entry is being measured, the
measurement still reports, with ``first`` set and ``F = M``, but leaves the
history unwritten and the valid bit clear.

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
or survivor) into the tap store at address ``t``. The store is then full and
is never written again until software arms a capture anew, so a readback
always shows one resource of one occasion. A cancelled measurement leaves the
capture armed.

The tap store takes one word a cycle, so a captured measurement runs its
threshold pass at one tap a cycle (256 cycles) and the next load waits for
it. Captures are for inspection and are left out of the throughput figures.

Schedule at LANES = 2
=====================

.. list-table::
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
   * - threshold pass (uncancelled), overlaps the next load
     - 64
     - 4 reads
   * - fused inverse stages 0 and 1, stages 2 to 7 (cancelled)
     - 7 x 64
     - 4 reads, 4 writes (stage 7: reads only)
   * - write-back drain (cancelled)
     - at most 64
     - none

An uncancelled resource costs 64 + 512 = 576 cycles from the start of its
load to the start of the next load. A cancelled one adds the inverse
(448 cycles) and the drain of the last stage through the canceller's
read-modify-write (pipeline depth, at most 64 cycles), so at most 512.
Ingress collisions add stall cycles, which are counted apart in
``STALL_CYCLES``. At ``LANES = 1`` every transform stage takes 128 cycles.

Fixed latencies
===============

Counted in ``clk`` edges:

- tone ingress: a beat sampled by the port register at edge 0 is written into
  its bank at edge 4 (port register, station A, station B, bank write
  register, macro write);
- working-buffer loop: an address presented at edge 0 returns data at edge 1,
  passes the operand register (2), two multiplier stages (3, 4), add and round
  (5), the write register (6), and is written at edge 7.

Stage ``s+1`` never reads a word that stage ``s`` has not yet written back.

Units
=====

One module per file in ``rtl/``. Cell counts are planning figures at
``LANES = 2``. The measured ones are in the README.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``tone_ingress``
     - port register, stations A and B, bank write registers, occasion
       ownership, overrun and framing counts
   * - ``tone_buffer``
     - eight tone banks, load reads through the reorder window, the
       write-back's read-modify-write, stall count
   * - ``seq_gen``
     - ``c_init``, Gold sequence with jump-ahead, two reference registers
   * - ``descrambler``
     - ``y * (a - jb)`` for four tones a cycle
   * - ``fft_engine``
     - working buffer and its bank map, butterflies, twiddle ROM, load,
       forward, inverse, threshold pass and capture pass
   * - ``threshold_unit``
     - tap powers, noise sum, floor, threshold, survivors and ``rsrp_lin``
   * - ``canceller``
     - remodulation of the inverse stream, tap store
   * - ``l3_filter``
     - dB conversion, filter, history SRAM and valid bits
   * - ``report_if``
     - report FIFO, valid/ready port register
   * - ``sequencer``
     - resource map SRAM, scan and order, resource starts, half release,
       core-side registers and the core half of the register handshake
   * - ``reg_if``
     - register file in ``ctrl_clk``, the ``ctrl_clk`` half of the handshake
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - ICG, two-flop synchronizer, reset synchronizer followed by two flops
   * - ``sram_256x64``, ``sram_128x64``, ``regfile_64x64``
     - macro wrappers

Signals between units
---------------------

All run on ``clk`` and are registered at the sender unless noted. ``rst`` is
the core reset, active high, synchronous.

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

The reference is requested ahead of the start. ``ref_request`` is a one-cycle
pulse with ``ref_n_id`` (10), ``ref_slot`` (8), ``ref_symbol`` (4),
``ref_first_tone`` (11) and ``ref_stride12`` (1) held until ``ref_ready``
rises. ``ref_ready`` stays high until the next ``res_start``, which hands the
newest reference to the resource being started. ``seq_gen`` keeps the
reference of the started resource for the descrambler and the canceller
until the next ``res_start``, and raises ``ref_ready`` for the next one
meanwhile.

The sequencer raises ``res_start`` only when ``ref_ready``,
``fft_load_ready`` and ``cancel_idle`` are high and the report FIFO has
room for one more report beyond those in flight.

Load stream (``tone_buffer`` and ``descrambler`` to ``fft_engine``).
``load_valid`` marks a group, ``load_data`` holds estimates ``4g`` to
``4g+3`` of group ``g`` in order, each ``{im[17:0], re[17:0]}`` with estimate
``4g`` in the low bits. Groups arrive in order 0 to 63, with gaps while the
tone buffer waits on ingress. Estimates ``i >= N`` are zero.

The first group reaches ``fft_engine`` no earlier than 8 cycles after
``res_start``, and exactly 8 when no bank is busy. ``fft_load_ready`` is
high when the transform can take groups from 8 cycles on, so it rises 8
cycles before the working buffer can take the first load write.

Result (``fft_engine`` to ``l3_filter``). ``result_valid`` pulse with
``result_rsrp`` (56), ``result_floor`` (50) and ``result_tag`` (16).

Inverse stream (``fft_engine`` to ``canceller``). ``inverse_valid`` and
``inverse_ready`` (valid/ready), ``inverse_index`` (8, the estimate ``k`` of
the group, whose four estimates are ``k``, ``k+1``, ``k+128``, ``k+129``) and
``inverse_data`` (4 x ``{im[23:0], re[23:0]}``, ``k`` in the low bits).
``cancel_idle`` is low from ``res_start`` of a cancelled resource until its
last tone-buffer write has landed.

Capture stream (``fft_engine`` to ``canceller``). ``capture_valid``,
``capture_tap`` (8) and ``capture_data`` (``{im[23:0], re[23:0]}``), one tap a
cycle during the capture pass, after which ``fft_load_ready`` rises.

Occasions (``tone_ingress`` to ``sequencer``). ``half_full`` (2),
``half_older`` (1, the half that filled first when both are full),
``half_layer`` (2 x 3), ``half_slot`` (2 x 8), ``half_symbol`` (2 x 4); back,
``half_release`` (2, one-cycle pulses) and ``ingress_enable``.
``occasion_accepted``, ``occasion_overrun`` and ``occasion_frame_error``
are one-cycle pulses for the counters.

Tap-store reads (``sequencer`` to ``canceller``). ``tap_read`` is held with
``tap_address`` (8) until ``tap_read_done`` pulses with ``tap_data`` (64). A
capture write goes first.

Stall count (``tone_buffer`` to ``sequencer``). ``stall_cycle`` is high in
each cycle in which the load or the write-back waits on an ingress write.
