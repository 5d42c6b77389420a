==========================
Trenchet-BEQ specification
==========================

Trenchet-BEQ equalizes one upstream subcarrier of the OLT receiver. It takes the output of the
chromatic-dispersion stage at two samples per symbol on both polarizations, undoes the polarization
rotation and the residual channel response of each burst with a 2x2 fractional-spaced filter, and
sends one symbol per polarization to carrier recovery for every valid cycle that carries payload.
Each burst is acquired in its own preamble and training sequence while its payload waits in a delay
line, so the taps that equalize it are ready before the payload reaches the filter.

The block is one level, ``trenchet_beq``, hardened flat in ASAP7 and closed at 1.125 GHz at the slow
corner (SS, 0.63 V, 100 C). The number of taps per sub-filter is the package constant ``TAPS`` in
``beq_pkg``. It is 3, and every figure below is given for ``TAPS = 3`` unless a value for 4 or 5 is
stated as well.

The ports, packets, registers and the outcome of colliding requests are given in the interface
description (Trenchet-BEQ interface). This document gives everything behind them.


Burst format
============

A burst is placed in the sample stream by its descriptor. It contains three fields.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Field
     - Length (symbols)
     - Content
   * - Preamble
     - 32
     - Sent on the X polarization only. The Stokes estimator averages over it.
   * - Training
     - 16
     - Two known QPSK sequences, ``TRAIN_X`` and ``TRAIN_Y``, one per polarization. RLS uses them.
   * - Payload
     - L = 1,488 to 65,535
     - Equalized, tracked by LMS and sent out.

A burst is therefore at least 1,536 symbols long, which equals the length of the delay line. Bursts
may follow each other with no gap. Between bursts the stream keeps running and carries noise, which
the block reads but never sends out.


Time base
=========

All times are counted in valid cycles. A valid cycle is a ``core_clk`` cycle in which ``smp_valid``
is 1, and it carries one symbol (two samples) of each polarization.

The input register takes ``smp_valid`` and ``smp_data`` at every ``core_clk`` edge, so a sample
offered in cycle c is held in the input register in cycle c+1. A step is a clock edge at which the
input register holds a valid sample, and every datapath register moves only at steps. The input
stage holds a 32-bit valid-cycle counter (``count``) that is cleared by a reset of the compute
domain and incremented at every step. After the reset the first valid sample has input index 0, the
next one index 1, and so on, modulo 2^32. While the input register holds a valid sample, ``count``
equals its input index.

An event given at input index X acts at the step that ends the cycle in which the input register
holds sample X, called the step of X. Events on the far side of the delay line are given as delayed
indexes. The filter input register holds sample i in the cycle in which the input register holds
sample i + DL, where DL = 1,536 + P and P = 4, so DL = 1,540. E(d) is the step that loads sample d
into the filter input register, which is the step of input index d + 1,539. An event at delayed
index d acts at E(d).

A burst is placed at input index t0, its first preamble symbol. Its preamble occupies input indexes
t0 to t0+31, its training t0+32 to t0+47, and its payload t0+48 to t0+47+L. The burst ends at
t0+48+L, which is the earliest start of the next burst.

A gap in ``smp_valid`` stops the delay line, the filter, LMS, the Stokes estimator and the
training-memory writes, and changes no result. RLS, the rotation solver, the sequencer and the
fabric side run in every clock cycle, so a gap only gives them more time.


Burst timeline
==============

The table lists every event of one burst. Input-side events are given as input indexes, and
delayed-side events as delayed indexes. The model reproduces every one of them at the same valid
cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - Input index
     - Delayed index
   * - Stokes accumulation (64 samples per polarization)
     - t0 to t0+31
     -
   * - Training-memory writes (one guard symbol each side, 18 words)
     - t0+31 to t0+48
     -
   * - Warm-entry read from the tap store
     - t0+36
     -
   * - RLS start, seed or warm entry copied into the LMS shadow registers
     - at most t0+96
     -
   * - RLS done, refined taps copied into the LMS shadow registers
     - at most t0+1,400
     -
   * - Delayed context loaded, filter, LMS and delay-line read gates opened
     -
     - t0+15
   * - Tap swap (shadow registers into the active accumulators, new taps in force from filter
       cycle t0+25)
     -
     - t0+24
   * - LMS updates, one per payload output
     -
     - t0+48 to t0+47+L
   * - Write-back of the accumulators, when the descriptor asks for it
     -
     - t0+47+L+WB

The write-back delay WB is 12, which lies inside the range 10 < WB <= 24 that keeps it after the
last LMS update and before the swap of a following burst. The swap therefore acts at the step of
input index t0+1,563 and the write-back at the step of t0+1,598+L. The burst leaves the input side
at the step of t0-1, when its descriptor leaves the queue.

RLS starts in the first cycle in which the seed is computed, the training word of t0+48 is written and
the warm entry, or the notice of a cold start, has arrived from the tap store. That notice comes one
clock after the step of t0+36 for a cold start and 11 clocks after it for a warm read, or 11 clocks
later again when the tap store is busy with one other access. RLS counts clock cycles, not valid
cycles. Its limits hold at full rate, when every clock cycle carries a valid sample, and any gap in
the stream makes it finish earlier in valid cycles.

The LMS shadow registers are loaded twice per burst, first with the unrefined seed or warm entry
when it is ready and then with the refined taps when RLS is done. A swap that finds no RLS result
since the burst's seed therefore runs the burst on its unrefined taps, and ``RLS_OVERRUNS`` counts
it. A result that arrives in the cycle of the swap is dropped.

Outputs
-------

Only payload symbols are sent out, one per payload valid cycle and in stream order. The preamble,
the training and the noise between bursts are never sent out. The symbol of delayed index i leaves
the filter at step E(i+5) (see Tap-update loop) and passes the output stage, which advances with the
valid enable like the rest of the datapath. The exact output cycle is given in the interface
description (Symbol stream).

Sustained throughput
--------------------

The throughput figure is the number of symbols sent out per valid cycle that carried payload in
(``payload_symbols_per_valid_cycle``). It must be exactly 1.0 for back-to-back bursts of minimum
length. A figure taken over all valid cycles would read 1,488 / 1,536 = 0.969 for the same run,
because preamble and training are not sent out.


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - Unit
     - Function
     - Planned cells
   * - Input stage
     - Input registers, five kept copies of the valid enable, valid-cycle counter
     - 800
   * - Delay line
     - Packs pairs of samples to 128 bits, writes and reads three 256x128 macros in alternate
       valid cycles, unpacks
     - 1,500
   * - Acquisition
     - Stokes accumulators, rotation solver, training-memory writes
     - 3,000
   * - RLS
     - One pipelined complex MAC with 16-bit operands, reciprocal unit, real scaler, schedule
     - 12,000
   * - Filter
     - Transposed form, four complex sub-filters of ``TAPS`` taps, rounding and saturation
     - 24,000
   * - LMS
     - Slicer error, gradient products for one sub-filter per cycle, accumulators, shadow taps
     - 9,000
   * - Sequencer
     - Descriptor checks and queue, burst contexts, tap-store controller, configuration registers,
       packet parser and response framer
     - 3,000
   * - Fabric interface
     - Two asynchronous FIFOs, reset synchronizers, fabric-side framing
     - 1,000

The planned total is about 54,000 cells before clock-tree, hold and fan-out buffers, which bring the
placed count to about 57,000 to 60,000. ``TAPS`` may be raised to 4 or 5 only if the placed count at
3 lands below the planned 50,000 cells. If it lands above, ``TAPS`` stays at 3. Nothing is padded or
cut to reach a size.

The first synthesis of the whole block (ASAP7 RVT at the slow corner, macros and clock gates as black
boxes) gave 85,058 cells and 10,610 flops flat, before clock-tree, hold and fan-out buffers. The flow's
own synthesis, with Booth multipliers, the three threshold voltages and a 600 ps mapping target,
gives 88,522 cells and 13,237 flops for the pipelined RTL, and the placed design of run r05 holds
94,880 cells. That is well above the planned 50,000, so ``TAPS`` stays at 3. The size limit of
sign-off (1.5 times the planned size, 75,000 synthesized cells) is missed, and the miss is listed as
open until an architectural change brings the count down. The table gives the count by unit from a synthesis that keeps the hierarchy (88,670 cells in
all).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Planned cells
     - Cells
     - Flops
   * - Input stage and output stage
     - 800
     - 287
     - 150
   * - Delay line
     - 1,500
     - 701
     - 335
   * - Acquisition and RLS
     - 15,000
     - 36,066
     - 3,889
   * - Filter and LMS
     - 33,000
     - 36,164
     - 3,476
   * - Sequencer, tap store, configuration registers, parser and framer
     - 3,000
     - 12,742
     - 2,427
   * - Fabric interface
     - 1,000
     - 2,660
     - 638
   * - Clock gates
     -
     - 37
     -

Most of the RLS excess lies in the 16 Stokes multipliers (about 6,500 cells), the sixteen 16x4 nibble
products of the MAC (about 7,000) and the two scaler multipliers (about 3,500). In the control part
most of it is the 512-bit window, the 448-bit check register with its source multiplexer and the
pending queue.

Input stage
-----------

The input stage registers ``smp_valid`` into five copies, so that the valid enable reaches the units
from separate flops instead of fanning out from one. Synthesis merges the copies into one flop
unless the flow marks them keep right after reading the design.

Filter
------

For each output symbol n the filter computes, for both output polarizations p,

.. math::

   y_p[n] = \sum_{q \in \{x, y\}} \sum_{k=0}^{TAPS-1} h_{pq}[k] \, s_q[2n+1-k]

with complex products, no conjugate and full precision. The half-symbol stream s_q holds the even
sample of valid cycle n at 2n and the odd sample at 2n+1, so tap 0 multiplies the newest sample. The
output is rounded and saturated as given under Number formats.

In the transposed form the product of tap k for output n is formed in filter cycle n - floor(k/2),
with the tap value in force in that cycle. The older products reach the output through one or two
partial-sum registers. The sample register at the filter input is duplicated once per sub-filter, so
that each copy drives only its own multipliers. Synthesis merges equal flops even when they carry a
keep attribute, so each copy sits behind its own bank gate, and the flow must not merge those gates.
After synthesis the four copies must still count 128 flops.

Tap-update loop
---------------

The loop runs from the tap register through the products, the sum, rounding, the slicer error, the
gradient product, the step-size shift and the accumulator back to the tap register. Every register
in it is placed by hand in the RTL, and synthesis does not retime.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Stage
     - Edge
     - Registers
   * - S0
     - E(i)
     - Sample copies, one per sub-filter, and the LMS sample entry
   * - P1
     - E(i+1)
     - Tap products from radix-4 Booth digits of the sample, each kept as a sum word and a carry
       word
   * - P2
     - E(i+2)
     - Group sums of taps 2g and 2g+1 of one filter cycle
   * - T1
     - E(i+3)
     - Sub-filter sum with the transposed partial sums
   * - T2
     - E(i+4)
     - 2x2 combination y_p = u_p0 + u_p1
   * - R
     - E(i+5)
     - Rounded and saturated symbol
   * - E
     - E(i+6)
     - Slicer error of the sub-filter being updated, with its samples recoded as Booth digits
   * - G1
     - E(i+7)
     - Gradient products as sum and carry words
   * - G2
     - E(i+8)
     - Gradient g_k shifted right by the step size
   * - A
     - E(i+9)
     - Accumulators of the sub-filter being updated
   * - T
     - E(i+10)
     - Taps, reloaded from the accumulators at every step

E(i) is the step that loads sample i (delayed index i) into the filter input register. The loop from
the tap register (T) through P1 back to T holds exactly 10 registers. The symbol of delayed index i
leaves the filter at E(i+5).

The update computed from output n is used by the products of every tap from filter cycle n+10 on.
Because the products of tap k reach output n' in filter cycle n' - floor(k/2), the loop delay of
tap k, counted from output to output, is 10 + floor(k/2). The model uses the same delays.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Tap k
     - Sample
     - Loop delay
     - Present at
   * - 0
     - s_q[2n+1]
     - 10
     - TAPS 3 to 5
   * - 1
     - s_q[2n]
     - 10
     - TAPS 3 to 5
   * - 2
     - s_q[2n-1]
     - 11
     - TAPS 3 to 5
   * - 3
     - s_q[2n-2]
     - 11
     - TAPS 4 and 5
   * - 4
     - s_q[2n-3]
     - 12
     - TAPS 5

The largest loop delay is 11 at ``TAPS = 3`` and 12 at ``TAPS = 5``, within the limit of 12.

LMS
---

LMS is decision directed and runs on payload outputs only. Payload symbol j of a burst (j = 0 for
the first) updates sub-filter j mod 4, in the order xx, xy, yx, yy, with the error of its output
polarization p and the input samples of polarization q that produced that output.

1. The slicer decision d is +128 for a component of y_p that is 0 or more and -128 otherwise.
2. The error is e_p = d - y_p, per component, where y_p is the rounded and saturated output.
3. The gradient of tap k is g_k = e_p conj(s_q[2n+1-k]).
4. Each accumulator becomes acc_k = sat18(acc_k + (g_k >>> mu)), separately for the real and the
   imaginary part, where >>> is an arithmetic shift (rounding toward minus infinity).
5. The tap becomes h_pq[k] = sat10((acc_k + 128) >>> 8).

The step size mu is the descriptor's snapshot of ``STEP``. Every gradient of a burst reaches its
accumulator, and no update is in flight when the write-back is taken, because WB is larger than the
loop delay. The swap of the next burst replaces both the accumulators and the taps.

Acquisition
-----------

The Stokes estimator sums the exact integers below over the 64 preamble samples of each
polarization (input indexes t0 to t0+31, even and odd samples).

* Pxx is the sum of re^2 + im^2 of x, 22 bits unsigned.
* Pyy is the same for y.
* C is the sum of conj(x) y, with real part xr yr + xi yi and imaginary part xr yi - xi yr, 23 bits
  signed.

The rotation solver turns them into the unitary seed that maps the received state back to X, with
the gain set so that the output reaches 128 per component when the samples have the preamble's
power. It uses a rounding divider div(N, d), which returns 0 when N is 0, returns 131,071 when
floor(2N / d) is 2^19 or more (which includes d = 0), and otherwise returns
min((floor(2N / d) + 1) >> 1, 131,071), the quotient rounded half up.

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Quantity
     - Definition
     - Format
   * - S0
     - Pxx + Pyy
     - 23 bits unsigned
   * - D
     - 2,896 x S0, where 2,896 = round(4,096 / sqrt 2)
     - 35 bits unsigned
   * - r
     - floor(sqrt(256 x Pxx)), digit by digit
     - 15 bits unsigned
   * - g
     - div(2^32 x r, D)
     - 17 bits unsigned
   * - rho
     - div(2^10 x abs(C), r) with the sign of C, for the real and imaginary parts separately
     - 18 bits signed
   * - c
     - div(2^30 x abs(rho), D) with the sign of rho, for each part
     - 18 bits signed

The seed is placed on the center tap k = (TAPS-1)/2 in accumulator units, and every other tap is 0.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Sub-filter
     - Real part
     - Imaginary part
   * - xx and yy
     - g
     - 0
   * - xy
     - c_re
     - -c_im
   * - yx
     - -c_re
     - -c_im

This is h_xx = K sqrt(Pxx) / S0 and h_xy = K conj(C) / (sqrt(Pxx) S0) with K = 2^36 / 2,896. A
preamble with Pxx = 0 gives a seed of all zeros. The seed is ready 94 clocks after the cycle of t0
at full rate, within the limit of t0+96.

A warm start replaces the whole seed with the stored entry of the descriptor's slot when the
descriptor asks for it and the entry checks (see the interface description, Tap store). RLS keeps
its own working set of all 4 x ``TAPS`` accumulators, loaded from the seed or the warm entry, so a
warm load never disturbs the shadow registers that the previous burst is still using.

RLS
---

RLS refines the three center taps of each sub-filter over the 16 training symbols. The inverse
correlation matrix is held as two 3x3 Hermitian blocks, Px for the X samples and Py for the Y
samples, which assumes that the training gives no correlation between the polarizations. The two
training sequences, at 128 per component, are

* ``TRAIN_X`` = 1-j, 1+j, 1-j, 1-j, 1-j, -1+j, 1-j, -1-j, -1-j, 1-j, -1-j, 1+j, 1+j, -1+j, 1-j, -1+j,
* ``TRAIN_Y`` = 1+j, 1+j, -1+j, -1+j, 1+j, 1-j, -1+j, -1-j, -1-j, -1+j, -1-j, 1+j, -1-j, 1+j, 1-j, 1+j.

Their cyclic cross-correlation is zero at symbol lags -1, 0 and +1, and their aperiodic
autocorrelations are equal at lags 1 and 2, so a unitary mixing adds no cross term from them. A zero
aperiodic cross-correlation at lags -1 and +1 cannot be reached with 16 QPSK symbols.

The seed or warm taps w0 are held during training. For each training symbol RLS computes the
a-priori error of both outputs against w0, runs the recursion of each block and accumulates a cross
vector z_pq for each sub-filter. After the 16th symbol it applies w = w0 + P_q z_pq once per
sub-filter. Updating the taps at every symbol instead would let each block correct the whole error
on its own, and the taps would still be about 0.1 away from the least-squares solution after 16
symbols.

Training symbol j (0 to 15) is the output of input index n = t0+32+j, with the wanted outputs
``TRAIN_X[j]`` and ``TRAIN_Y[j]``. Its regressor for refined tap k_i = (TAPS-1)/2 - 1 + i (i = 0 to
2) is u_q[i] = s_q[2n+1-k_i], the raw 8-bit sample. The samples are read back from the training
memory, which holds input indexes t0+31 to t0+48.

In the table, round_s(x) is floor((x + 2^(s-1)) / 2^s), applied to the real and imaginary parts
separately. clamp16 limits a value to -32,767 to 32,767, so that a conjugate never overflows, and
satN saturates to a signed N-bit range.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Integer operation
   * - Normalizing shift
     - sh = 7 if S0 = 0, otherwise min(7, max(0, floor((22 - m) / 2))) with m the index of the
       highest set bit of S0. The scaled sample is un = 2^sh u and v = conj(un), each part clamped
       by clamp16.
   * - Forgetting factor
     - lc = ``LAMBDA`` clamped to 0x7800 to 0x8000, and ilam = rec(2 lc), the inverse in Q2.14
   * - Weights, at the start of every symbol
     - lp = (lp lc + 2^14) >> 15, starting from 32,768. ip = min(65,535, (ip ilam + 2^13) >> 14),
       starting from 16,384.
   * - A-priori error
     - E = 2^12 d_p - sum over q and i of (w0 >>> 2) u_q[i] at full precision, e = clamp16(round_9(E))
   * - Weighted error
     - e' = clamp16(round_14(e ip))
   * - Cross vector
     - z_pq[i] = sat22(round_6(2^6 z_pq[i] + v_q[i] e'_p)), starting from 0
   * - P operand
     - P16 = clamp16(round_7(P23)). The entries below the diagonal are the conjugates of the stored
       ones.
   * - pi
     - pi_i = clamp16(round_10(sum over j of P16_ij v_j))
   * - gamma
     - gamma = 2 lp + round_4(Re(sum over i of un_i pi_i)), limited to 1 to 2^24 - 1 (Q8.16)
   * - Reciprocal
     - rg = rec(gamma), where rec(x) is min(65,535, 2^30 / x rounded half up), computed as
       floor(2^31 / x) on 17 quotient bits (Q2.14)
   * - Gain
     - k_i = clamp16(round_14(pi_i rg))
   * - P update
     - P_ij = sat23(round_3(2^3 P_ij - k_i conj(pi_j))), with the imaginary part of the diagonal forced
       to 0
   * - Final, once
     - delta = round_(9-sh)(sum over j of P16_ij clamp16(round_4(z_pq[j]))), w = sat18(w0 + delta)

P starts as (2^22 - 1) I in both blocks. The recursion is the exponentially weighted RLS written
without a division by lambda. P here is lambda^n times the usual P, gamma uses lp = lambda^n in
place of lambda, and the errors are weighted by ip = lambda^-n, which gives the same w = w0 + P z.
The pi, gamma and P steps of a symbol use the P from before that symbol, and the error always uses
w0.

Each block is stored in its 32x46 register file as one entry per word, {im[22:0], re[22:0]}, at
addresses 0 to 5 for P00, P11, P22, P01, P02 and P12. The cross vectors are kept in flops.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Operations per training symbol
     - MAC operations
   * - pi for both blocks
     - 18
   * - gamma for both blocks
     - 6
   * - A-priori errors of both outputs, 6 taps each
     - 12
   * - Cross vectors of four sub-filters, 3 taps each
     - 12
   * - P update, 6 stored entries per block
     - 12
   * - Total
     - 60

The reciprocals and the scaling of the errors and gains use two reciprocal units and a real scaler
beside the MAC. Each operation is decoded five clocks ahead of the MAC from a table indexed by the
schedule step, and its addresses and selects travel with it through the matrix read, operand fetch
and rounding stages, so that the issue stage is only a multiplexer. The MAC has five stages (sixteen
16x4 nibble products, their sums, the complex halves and the joined product) before its 36-bit
accumulator. A symbol takes 67 clocks against the budget of 80, and its first read of each block
comes after the previous symbol's last write to it. The final update takes 36 MAC operations (12
groups of 3) and 51 clocks. At full rate, RLS is done 1,226 clocks after the cycle of t0, within the
limit of t0+1,400.

On a rotated channel with mild echo and noise, the mean squared training error is about 75,000
(output units squared) with the seed, about 1,000 after RLS, and about 21 for the exact 6-tap least
squares solution. The remaining gap comes from the block-diagonal approximation, not from the
arithmetic, which stays within 2.3 tap LSB of the block least-squares solution. The odd samples mix
neighbouring symbols and the guard symbols at the window edges carry no Y training, so no choice of
16 QPSK symbols removes the cross term. LMS takes over from these taps in the payload, and in every
test case it settles each burst that carries signal within its first 100 payload symbols, with no
decision error after that. The exception is the late-laser burst of the queue_read case, whose
preamble and first training symbol arrive faint: its gamma saturates, and about a quarter of its
decisions stay wrong. The bench still compares it bit-exactly with the model.


Sequencer and tap store
-----------------------

Accepted descriptors wait in the descriptor queue until their start. Each accepted descriptor takes
a snapshot of ``STEP`` and ``LAMBDA``, so a register write applies from the next descriptor in
stream order. The burst context (ONU tag, slot, flags, length and the snapshots) travels from the
input side to the delayed side in a small queue.

The tap store holds 64 slots, each one address of both 64x256 macros. It serves one access at a
time. Burst accesses (warm reads and write-backs) are served in the order of their steps, with the
write-back first where both fall on the same step, and configuration accesses wait for them. One CRC
engine handles 64 bits per clock, so a write takes 7 clocks of CRC and one write clock, and a read
takes an issue and a capture clock and 7 clocks of CRC. Each access is followed by one idle clock. A
write-back therefore lands 8 to 9 clocks after its step, and a warm read that waits behind one other
access delivers its entry to RLS at most 11 clocks late.

Configuration reaches a slot only whole, through the 512-bit window register, so a write-back can
never fall between the read and the write of a partial update.


Number formats
==============

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Quantity
     - Format
     - Meaning
   * - Input sample component
     - signed 8-bit
     - Integer
   * - Tap
     - signed 10-bit
     - Gain = value / 256
   * - Accumulator (LMS, RLS working set, tap store)
     - signed 18-bit
     - Gain = value / 65,536
   * - Filter output component
     - signed 10-bit
     - Integer, 128 for a unit QPSK point
   * - Slicer error component
     - signed 11-bit
     - Integer
   * - Step size mu
     - unsigned 4-bit
     - Right shift of the gradient
   * - Forgetting factor lambda
     - unsigned 16-bit
     - Q1.15, 0x8000 = 1.0

The rounding and saturation rules are these.

* The filter output is y / 2^6 rounded to nearest with ties away from zero, then saturated to
  -512 to 511.
* A tap is taken from its accumulator as floor((acc + 128) / 256), saturated to -512 to 511, which
  rounds ties upward.
* The shifted gradient g >>> mu rounds toward minus infinity.
* An accumulator saturates to -131,072 to 131,071.

With unit taps (256) the output is four times the input sample, so the payload amplitude of 32 per
component reaches the slicer levels of 128.


Memories
========

Every macro sits behind a wrapper module, and the project writes its own simulation model of each
one, in which a write replaces the word. The kit's Verilog is not used because it ORs each write
into the old word or is an empty stub.

.. list-table::
   :header-rows: 1
   :widths: 14 20 33 33

   * - Instance
     - Macro
     - Content
     - Access
   * - Delay line, 3
     - fakeram_256x128
     - 768 words, each the pair of samples 2m and 2m+1 (even input index first), 1,536 samples in
       all
     - Word m mod 768 (macro (m mod 768) div 256) is read at the step of input index 2m and written
       at the step of 2m+1, so the word read was written 768 pairs earlier
   * - Training
     - fakeram7_128x64
     - Two banks of 64 words, selected by burst parity (0 for the first burst after reset), 18 words
       per burst at word addresses 0 to 17 of the bank
     - Written by the acquisition at input indexes t0+31 to t0+48, read by RLS
   * - Px, Py
     - fakeregfile_32x46
     - One 3x3 Hermitian block each, six stored entries, one complex entry per word with 23-bit
       parts
     - Read and written by RLS, a read of a symbol never before the previous symbol's last write
   * - Tap store, 2
     - fakeram7_64x256
     - 64 slots of 512 bits, macro 0 holding bits 255 to 0 and macro 1 bits 511 to 256
     - Warm read, write-back, window read and window commit, one access at a time

Every read output is registered before any logic, because the macro clock-to-output is 218 ps
typical and about 330 ps at the slow corner. The memories keep their contents through either reset.

Macro timing rests on typical-only Liberty. The constraints derate macro arcs by 1.5 late at the
slow corner and 0.7 early at the fast corner, which covers the kit's own TT to SS slowdown of 1.4 to
1.5. Every timing figure that depends on a macro arc is an estimate.


Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - func
     - 888 ps
     - 27 ps
     - 8 ps
   * - ``fab_clk``
     - func
     - 2,000 ps
     - 60 ps
     - 8 ps
   * - both ports
     - shift
     - 10 ns
     - as in func
     - 8 ps

The two clocks are asynchronous. Only the two FIFOs of the fabric interface and the reset
synchronizers cross between them.

Clock gating
------------

Clock gates come in two levels, all through the ``beq_clock_gate`` wrapper around ICGx1 with its
test enable on ``scan_en``, 37 in the first synthesis. Three unit gates near the root stop the
filter with LMS, the acquisition with RLS, and the delay-line read branch when the sequencer has no
work for them. LMS shares the filter's gate and RLS the acquisition's, because each pair forms one
unit with one clock. The acquisition gate is open while a burst starts and while RLS is busy, up to
and including the cycle of its result. Bank gates below the unit gates carry the valid enable, so
the datapath registers behind them have no enable multiplexer. The synchronized reset of the domain
is ORed into every gate enable. Without it a reset during a gap in the stream would never reach the
datapath registers, which would keep the old burst's state and could fire a stale write-back later.

The acquisition unit reads its own copy of the sample port, 64 flops in the input stage that load
only while the acquisition window is open. The window opens in the cycle in which the sequencer
loads a descriptor, one cycle ahead of the first sample that it passes, and stays open while RLS is
busy. Between bursts the copy holds, so the combinational Stokes products ahead of their registers
stay still. Left to follow the stream, they cost about 1.1 mW of the idle window in run r10. An AND
of the shared sample register with the window held the products still too (run r11), but it lay on
the product paths, which missed setup by 86.7 ps at SS, and loaded the shared register with every
unit's inputs.

Resets
------

Each domain has its own active-low reset port, ``core_rst_n`` and ``fab_rst_n``. Each reset is
synchronized into both domains for assertion and release, through two flops, so no register sees an
asynchronous edge. Registers use a synchronous reset or none, because the ASAP7 scan flops have no
asynchronous reset. In ``shift`` mode ``scan_mode`` bypasses the synchronizers and the reset is
taken straight from the domain's own port, so that the tester controls it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Compute domain
     - Fabric domain
   * - ``core_rst_n`` alone
     - Clears the valid-cycle counter, the descriptor queue, the burst contexts, the end-valid flag,
       the registers, counters and window, and restarts the packet parser and the response framer
     - Empties both FIFOs and keeps its packet-open flags, so that the rest of a cut packet is
       discarded and a cut response is closed
   * - ``fab_rst_n`` alone
     - Empties both FIFOs and restarts the packet parser and the response framer. Bursts, registers
       and counters are kept.
     - Empties both FIFOs and clears the packet-open flags
   * - Both
     - As for ``core_rst_n``
     - As for ``fab_rst_n``

No port accepts a transfer while the logic behind it, or the FIFO that it feeds, is in reset. The
memories keep their contents. What each reset shows at the ports is given in the interface
description (Resets).

The minimum reset length is 16 ``core_clk`` cycles for ``core_rst_n`` and 8 ``fab_clk`` cycles for
``fab_rst_n``. Either reset clears both pointers of both FIFOs, so each side must stay in reset
until the other side's cleared pointer has passed its synchronizer. The far side clears its pointer
at most 3 of its own clock edges after the port falls (6 ns on the fabric side, 2.7 ns on the
compute side), and the cleared pointer then needs two edges of the receiving clock. The worst case
is under 9 ns, which both minimum lengths (14.2 ns and 16 ns) cover. Because every clock gate is
open during reset, the registers that have a reset are cleared while it is held, whether or not
samples arrive.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Setting
   * - func
     - ``scan_en`` and ``scan_mode`` are 0. Both clocks run at their functional periods.
   * - shift
     - ``scan_en`` and ``scan_mode`` are 1 and both clock ports carry a 100 MHz scan clock. Sixteen
       chains lie in the compute domain and one in the fabric domain, on ``scan_in[16:0]`` and
       ``scan_out[16:0]``. No chain crosses a domain.

The RTL ties ``scan_out`` to 0, and the flow swaps every flop for its scan equivalent and stitches
the chains by location. The ASAP7 scan flop has only an inverted output, so the data inverts along a
chain. A chain never ends on the first stage of a synchronizer. Its last flop drives a port, so it
counts among the port registers whose clock arrivals must stay within the port skew limit. The
chain therefore ends on a flop without a clock gate where one lies among the last 200 of its order.


Floorplan and clocking
======================

The core is a rectangle 1.6 times as wide as it is tall, at 54% utilization counted as standard
cells and macros over the core area. The die adds a margin of 2.7 um (ten rows) on every side for
the pins. The outline is fixed from the first full pass.

.. code-block:: text

      north: no pins
      +--------------------------------------------------------------------------+
      | DL0  ch  DL1  ch  DL2  ch  TRN  ch  Px  ch     WS0     ch     WS1     ch  |
      |                                     Py                                   |
      | input stage, delay-line control    RLS, Stokes     LMS, tap shadow       |
    W | filter (four sub-filters)                                 output stage   | E
      | sequencer, descriptors and configuration, fabric interface               |
      +--------------------------------------------------------------------------+
      south: compute scan pairs along the edge, fabric streams, clocks and resets
             in the middle

Every macro stands upright and flush with the north edge. The delay line, the training memory and
the two RLS register files are mirrored (MY) so that their pins face east, and the tap store stays
at R0 with its pins facing west towards LMS. Px and Py are stacked in one column. A turned macro
would put its M4 pins on a horizontal edge, where the V4 cuts can reach only about half of them.

Each macro column is followed by a channel that holds its hold buffers and read registers. The six
channels share the width left over by the macros, up to 12 um each, and the floorplan stops when
they would be narrower than 10 um. A halo of 2 um keeps cells off every macro, and a soft blockage
5 um deep keeps logic out of each channel mouth. The macros block M1 to M4 only, so wires cross
them on M5 to M7.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Column
     - Macros
     - Width
   * - Delay line
     - 3 x fakeram_256x128 (16.72 x 84.0 um)
     - 50.16 um
   * - Training
     - fakeram7_128x64 (16.72 x 21.6 um)
     - 16.72 um
   * - RLS
     - 2 x fakeregfile_32x46 (6.08 x 16.8 um), stacked
     - 6.08 um
   * - Tap store
     - 2 x fakeram7_64x256 (33.25 x 46.8 um)
     - 66.50 um
   * - Row of macros
     -
     - 139.46 um
   * - Row with six 12 um channels
     -
     - 211.46 um

Data flows from west to east. The input stage at the west edge feeds the delay line above it and the
acquisition. The delay line feeds the filter in the south band, and the filter feeds the output
stage at the east edge. RLS sits under its memories, and LMS with the tap shadow sits under the tap
store that it loads and writes back.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - West
     - ``smp_valid`` and ``smp_data`` on M4, spread below the delay line
   * - East
     - ``sym_valid``, ``sym_data`` and ``sym_onu`` on M4, spread below the tap store
   * - South
     - ``scan_in[k]`` and ``scan_out[k]`` of compute chain k at the middle of the k-th sixteenth of the
       core, and the fabric streams, clocks, resets, ``scan_en``, ``scan_mode`` and the fabric chain as
       one group in the middle
   * - North
     - none

Signals route on M1 to M7. The supply grid has the M1 and M2 cell rails (0.018 um at a pitch of
0.54 um) and M9 straps (0.8 um wide, a VDD and VSS pair every 5.0 um) over the whole core, joined by
via stacks two cuts wide with the cuts 114 nm apart. The tool's default arrays put V6 cuts 34 nm
apart, where the rules ask for 45 nm, and V8 cuts need 57 nm. One strap pair is centred on the RLS
column, so that every macro has a VDD and a VSS strap over it.

Over each macro, M7 straps 0.288 um wide (a VDD and VSS pair every 3.0 um) cross the macro's M4
supply bars, and M8 straps as wide as the M9 ones cross the M7 straps and meet M9. The M4 bars run
parallel to M8, so only upright straps reach every bar, and a stack from M4 straight to M9 would
leave pads on M5 to M7 wider than their 640 nm maximum. Over the rows an M8 strap would cover rails
of both nets and cut off the via stacks of the other net, so it is not used there. The M9 straps are
the block's supply pins.

The static drop limit is 2% of the supply on each rail. The block is one level, so the whole budget
is its own. The macros draw 10 mW from the five large macros (2 mW each) and 3 mW from the three
small ones (1 mW each), and the standard cells draw the power of the sustained workload.

At most 25% of the standard cells are SLVT, to meet the product's leakage budget.

Clock tree
----------

The clock tree of each domain is built from its south pin. The unit gates sit near the root and the
bank gates next to their banks, so at idle only the tree above the closed unit gates keeps running.
The clock-tree stage builds both trees in these steps:

#. ``scan_en`` is buffered first. Both modes hold it constant, so the stage reads the functional
   constraints with it left free, which also lets hold repair see the shift paths.
#. The SRAM clock pins are taken off their nets. Left on, the tree builder puts them on a macro tree
   of their own and balances every register against it with long delay chains.
#. The tree builder runs with an LVT BUFx12f root, BUFx4, BUFx6f and BUFx8 below, sink clustering and
   no dummy loads. Clock wires are estimated on M5 (19 ohm/um), where the trunks run.
#. The delay chains that the builder adds to balance gated against ungated branches are shortened
   until the registers below each chain lie within 20 ps of the mean of the registers that no chain
   feeds. Without this step the ungated registers, the port registers among them, were clocked about
   200 ps after the acquisition unit's.
#. Each SRAM gets a BUFx12f of its own beside its pins, driven from the input of the tree buffer
   below its former net whose arrival lets the SRAM be clocked 30 ps ahead of the earliest register
   that drives its inputs (45 ps allowed for the new buffer and its wire). An SRAM clock pin loads
   25 fF, as much as about thirty flops, so it is not hung on an existing leaf. The SRAM's hold time
   is 50 ps at every corner. In run r10 the tap store's SRAMs hung on a leaf of the register tree and
   were clocked 184 ps after ``tap_store.check_q`` at FF, and the hold buffers on ``check_q`` then
   set the worst setup path at SS.
#. The constraints are read again with ``::clock_tree_built`` set, so that the port budgets count
   from the mean register arrival, and setup and then hold (15 ps margin) are repaired at the slow
   and the fast corner together.

In run r10 the unit gates were clocked about 120 ps after the pin and the latest registers about
490 ps after it, so a unit gate's enable has roughly 370 ps less than a full cycle. Setup repair
covers it. Hold repair may use the kit's HB1xp67 to HB4xp67 hold buffers, which the general
don't-use list bars with the other xp cells. The SRAMs'
typical timing view is derated by 1.5 late at the slow corner and by 0.7 early at the fast corner, and
the flow applies 0.7 early at both corners because one session holds both.


Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Quantity
     - Derivation
     - Value
   * - Macro area
     - 3 x 1,404.5 + 361.2 + 2 x 102.1 + 2 x 1,556.1 um2
     - 7,891 um2
   * - Standard-cell area
     - About 7,000 scan flops at 0.3645 um2 plus the logic (planning estimate)
     - about 8,500 um2
   * - Scan flop area
     - 13,237 flops of the flow's synthesis, 965 um2 more as scan twins
     - 12,169 um2 synthesized in all
   * - Placed standard-cell area
     - Synthesized area with every flop counted as its scan twin, plus 6% for taps, tie cells and
       repair buffers
     - 13,922 um2
   * - Core area
     - (placed standard-cell area + 7,891) / 0.54, planned (8,500 + 7,891) / 0.54
     - 40,611 um2 (planned about 30,400)
   * - Core outline
     - Width 1.6 times height, height rounded to two rows
     - 254.9 x 159.3 um (planned about 220 x 138)
   * - Macro row
     - 139.46 um of macros and six channels of 10 to 12 um
     - 199.5 to 211.5 um
   * - Loop delay
     - 10 + floor(k/2)
     - at most 11 (12 at TAPS = 5)
   * - RLS time
     - 16 symbols x 80 cycles, plus the final update
     - done by t0+1,400
   * - RLS margin before the swap
     - t0+1,563 minus t0+1,400
     - at least 163 valid cycles
   * - Delay-line length
     - 32 + 16 + 1,488 symbols
     - 1,536 valid cycles
   * - Write-back before the next swap
     - Next swap at the step of t0'+1,563, previous write-back at the step of t0'+1,550 when back to
       back
     - 13 valid cycles
   * - Write-back two bursts earlier before a warm read
     - Warm read at the step of t0''+36, write-back of the burst two earlier at the step of
       t0''+14 or earlier, with the middle burst at minimum length
     - 22 valid cycles, against at most 9 clocks for the write to land
   * - Sample input budget
     - 888 - 355 - 27 ps
     - 506 ps
   * - Symbol output budget
     - 888 - 355 - 27 ps
     - 506 ps
   * - Fabric port budget
     - 2,000 - 1,100 - 60 ps
     - 840 ps

The planned standard-cell area assumed about 54,000 cells. The core outline above follows from the
flow's synthesis and is computed by the floorplan stage, so it moves with the netlist until the
outline is fixed at the first full pass. Run r05 placed 13,432 um2 of standard cells, 3.5% below the
estimate.


Verification
============

The Python model (``model/``) is bit-exact and defines the loop delays, the number formats and the
cycle timing at burst boundaries. ``python3 -m model.cases`` writes the stimulus and the expected
outputs into ``tests/cases/``. The model checks itself with ``python3 -m model.test_model``,
``model.test_filter_lms`` and ``model.test_acquisition``, which cover the descriptor rules across
the counter wrap, the check code, the timeline order, LMS tracking, the training sequences and RLS
convergence.

The self-checking testbench (``tb/trenchet_beq_tb.sv``) is written from this specification and the
interface description. It reads the case files, drives the ports with random gaps between
``ctl_in`` words and random ``ctl_out_ready`` stalls, and compares every output symbol, its ONU tag
and its valid cycle, and every response word. In every run it also checks the port rules of the
interface description: ``ctl_in_ready`` low from the third ``fab_clk`` edge after a reset port
falls, a response word held until it is taken, ``sym_data`` and ``sym_onu`` at 0 between symbols, and no unknown value on a
control output after reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - workload
     - Nine back-to-back minimum-length bursts from mixed ONUs at full rate and at different receive
       levels, with one ONU twice in a row and an A, B, A pattern, a full descriptor queue, every slot read back at the end, then an
       idle window with the stream running. It prints ``payload_symbols_per_valid_cycle``,
       ``mismatches`` and ``rls_overruns`` and marks the full-load and idle windows for the power
       measurement.
   * - gaps
     - Gaps in ``smp_valid`` inside bursts and at every burst boundary
   * - tracking
     - LMS tracking of a polarization that rotates during the payload, followed by a burst from an
       ONU that sends nothing, so that the preamble power stays low
   * - registers
     - Reset values, every configuration field written and read back, and malformed packets
   * - window
     - Tap-store window reads and commits, raw commits, and both against a burst in flight
   * - warm_fail
     - A raw-committed slot with a wrong check code, started cold and counted, with a gap in the
       stream just before each warm read
   * - descriptors
     - Late, short, overlapping and beyond-horizon descriptors, each rejected and counted
   * - counters
     - Event counters read after more than 256 events, across their byte carries (run together with
       descriptors, as registers and window share a run)
   * - queue_read
     - A register read held behind a descriptor while the queue is full, a start that turns late and
       one that overlaps while waiting, a step write behind a waiting descriptor, and a late-laser
       ONU whose gamma saturates
   * - reset_check
     - A fabric reset swept across the cycle that frees the queue, one point a burst, with the lost
       descriptors sent again
   * - reset_core, reset_fab
     - Each reset alone in mid-traffic and in mid-packet, with an access in the first cycle after it
   * - reset_both
     - Both resets at their minimum length from a random start state
   * - reset_cdc
     - A reset in each cycle of a request and response round trip between the clocks

The project's own scripts (``checks/``) cover what the testbench and the sign-off command do not.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Content
   * - check-floorplan
     - Utilization, outline, macro row, keep-outs, pin sides, scan chains and layers of the placed
       design
   * - check-reset-x
     - Four-state Icarus simulation in which no control output is unknown after each reset alone and
       both together, at their minimum length
   * - check-scan-shift
     - Shift simulation of the stitched netlist through all 17 chains
   * - check-vt-mix
     - Share of SLVT cells, at most 25%
   * - check-idle-power
     - Standard-cell power in the idle window, at most 15% of the full-load window (needs the routed
       design, not run yet)
   * - check-clock-tree
     - Insertion delay and skew of each clock after the clock tree is built (not run yet)

``make check-selftest`` drives every check with bad inputs and expects each to fail.
