======================
Trenchet-BEQ interface
======================

Trenchet-BEQ has three streams. Samples come in from the dispersion stage on the west edge, one
64-bit word per valid cycle with no back-pressure. Equalized symbols leave on the east edge, one
40-bit word per payload symbol. The scheduler sends descriptors and configuration packets on
``ctl_in`` and receives responses on ``ctl_out``, both on the south edge in the ``fab_clk`` domain
with valid/ready handshakes. Timing inside a burst, the number formats and the reset lengths are
given in the specification (Trenchet-BEQ specification).


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 8 42

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - South
     - Compute clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - South
     - Compute-domain reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - South
     - Fabric clock, 500 MHz, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - South
     - Fabric-domain reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``core_clk``
     - West
     - ``smp_data`` carries a symbol in this cycle
   * - ``smp_data``
     - in
     - 64
     - ``core_clk``
     - West
     - Two samples of each polarization
   * - ``sym_valid``
     - out
     - 1
     - ``core_clk``
     - East
     - ``sym_data`` and ``sym_onu`` carry a payload symbol in this cycle
   * - ``sym_data``
     - out
     - 40
     - ``core_clk``
     - East
     - One equalized symbol of each polarization
   * - ``sym_onu``
     - out
     - 8
     - ``core_clk``
     - East
     - ONU tag of the burst
   * - ``ctl_in_valid``
     - in
     - 1
     - ``fab_clk``
     - South
     - Request word offered
   * - ``ctl_in_ready``
     - out
     - 1
     - ``fab_clk``
     - South
     - Request word taken when ``ctl_in_valid`` is also 1
   * - ``ctl_in_last``
     - in
     - 1
     - ``fab_clk``
     - South
     - Last word of a request packet
   * - ``ctl_in_data``
     - in
     - 32
     - ``fab_clk``
     - South
     - Request word
   * - ``ctl_out_valid``
     - out
     - 1
     - ``fab_clk``
     - South
     - Response word offered
   * - ``ctl_out_ready``
     - in
     - 1
     - ``fab_clk``
     - South
     - Response word taken when ``ctl_out_valid`` is also 1
   * - ``ctl_out_last``
     - out
     - 1
     - ``fab_clk``
     - South
     - Last word of a response packet
   * - ``ctl_out_data``
     - out
     - 32
     - ``fab_clk``
     - South
     - Response word
   * - ``scan_en``
     - in
     - 1
     -
     - South
     - Scan shift enable, 0 in ``func`` mode
   * - ``scan_mode``
     - in
     - 1
     -
     - South
     - Test mode, bypasses the reset synchronizers, 0 in ``func`` mode
   * - ``scan_in``
     - in
     - 17
     - scan clock
     - South
     - Chain inputs, sixteen chains in the compute domain and one in the fabric domain
   * - ``scan_out``
     - out
     - 17
     - scan clock
     - South
     - Chain outputs, in the order of ``scan_in``

The external delays are 355 ps on ``smp_*`` and ``sym_*`` and 1,100 ps each way on ``ctl_*``,
counted from the clock edge at the port.


Sample stream
=============

A word is taken at every ``core_clk`` edge at which ``smp_valid`` is 1. There is no ready, and
``smp_valid`` may stay low for any number of cycles, also inside a burst. The word holds the even
(first) and the odd (second) half-symbol sample of both polarizations, each component a signed 8-bit
integer.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 7:0
     - ``xe_i``, X even sample, in-phase
   * - 15:8
     - ``xe_q``, X even sample, quadrature
   * - 23:16
     - ``xo_i``, X odd sample, in-phase
   * - 31:24
     - ``xo_q``, X odd sample, quadrature
   * - 39:32
     - ``ye_i``, Y even sample, in-phase
   * - 47:40
     - ``ye_q``, Y even sample, quadrature
   * - 55:48
     - ``yo_i``, Y odd sample, in-phase
   * - 63:56
     - ``yo_q``, Y odd sample, quadrature

Keep ``smp_valid`` at 0 while ``core_rst_n`` is low and at the first three ``core_clk`` edges after
it rises, because the synchronized reset releases two to three edges after the port. A sample
offered while that reset is active is dropped. The first valid sample may be taken at the fourth
``core_clk`` edge after ``core_rst_n`` rises, and it has input index 0.


Symbol stream
=============

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of ``sym_data``
     - Field
   * - 9:0
     - ``x_i``, X output, in-phase
   * - 19:10
     - ``x_q``, X output, quadrature
   * - 29:20
     - ``y_i``, Y output, in-phase
   * - 39:30
     - ``y_q``, Y output, quadrature

Each field is a signed 10-bit integer. ``sym_valid`` is 1 for exactly one ``core_clk`` cycle per
payload symbol, in stream order, and there is no ready. The output latency OUT_LAT is 1,545 valid
cycles. The payload symbol of input index i is sent once the sample of input index i + 1,545 has
arrived. If that sample is offered on ``smp_data`` in cycle c, ``sym_valid`` is 1 in cycle c+2.
Because the output advances only with valid samples, a gap in ``smp_valid`` delays the output by the
same number of cycles. For example, the first payload symbol of a burst at t0 = 400 is sent two
cycles after sample 1,993 is offered. ``sym_onu`` carries the ONU tag of the descriptor.
``sym_data`` and ``sym_onu`` are 0 whenever ``sym_valid`` is 0.


Control streams
===============

Handshake and framing
---------------------

A word moves on ``ctl_in`` or ``ctl_out`` at a ``fab_clk`` edge at which valid and ready are both 1.
The sender holds valid, data and last until the word is taken. The block never drops
``ctl_out_valid`` without a transfer, except at a fabric reset. Every packet ends with a word whose
last bit is 1, and the block parses by this framing, so a word with last always closes the packet
in progress.

The block handles one request packet at a time, in arrival order, and writes its whole response
before it takes the next packet. Responses therefore come back in request order. A response that
you do not take stalls the request stream behind it. While ``ctl_out_ready`` stays at 0, the block
offers one response word and holds 8 more in its response FIFO. The request whose response does not
fit whole then waits, and the block takes 9 more request words behind it before ``ctl_in_ready``
falls. A run of one-word REG_READ requests, for example, stops after the 14th.

Request packets
---------------

The opcode is bits 31 to 28 of the first word (the header). Send reserved bits as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 44 8 22

   * - Opcode
     - Packet
     - Words
     - Length
     - Response
   * - 0x1
     - DESCRIPTOR
     - Header, start, length
     - 3
     - none
   * - 0x2
     - REG_WRITE
     - Header with address, data
     - 2
     - none
   * - 0x3
     - REG_READ
     - Header with address
     - 1
     - 2 words
   * - 0x4
     - SLOT_READ
     - Header with slot
     - 1
     - 1 word
   * - 0x5
     - SLOT_WRITE
     - Header with slot
     - 1
     - 1 word

.. list-table:: Request fields
   :header-rows: 1
   :widths: 25 15 60

   * - Word
     - Bits
     - Field
   * - DESCRIPTOR header
     - 27:20
     - ONU tag, sent out on ``sym_onu``
   * -
     - 19:14
     - Tap-store slot
   * -
     - 13
     - Warm: load the burst's taps from the slot
   * -
     - 12
     - Write-back: store the burst's final accumulators in the slot
   * - DESCRIPTOR word 1
     - 31:0
     - Start t0, an input index
   * - DESCRIPTOR word 2
     - 15:0
     - Payload length L in symbols
   * - REG_WRITE, REG_READ header
     - 7:0
     - Register address
   * - REG_WRITE word 1
     - 31:0
     - Data
   * - SLOT_WRITE header
     - 27
     - Raw: commit the window exactly as it stands, check code included
   * - SLOT_READ, SLOT_WRITE header
     - 5:0
     - Slot

Responses
---------

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Request
     - Response words
     - Content
   * - REG_READ
     - ``{4'h3, 20'h0, addr}``, then data with last
     - Register value at the time of the read
   * - SLOT_READ
     - ``{4'h4, status[21:0], slot[5:0]}`` with last
     - Status of the slot read into the window
   * - SLOT_WRITE
     - ``{4'h5, 22'h0, slot[5:0]}`` with last
     - Sent after the commit
   * - Error
     - ``{4'hF, 20'h0, code[7:0]}`` with last
     - The request is discarded

.. list-table:: Error codes
   :header-rows: 1
   :widths: 15 85

   * - Code
     - Cause
   * - 0x01
     - Unknown opcode
   * - 0x02
     - Last came before the packet's length was reached
   * - 0x03
     - No last on the packet's final word
   * - 0xFF
     - Response cut by a reset of the compute domain alone

A faulty packet is discarded up to and including its word with last, and one error response is sent
in its place. Every error response except 0xFF increments ``PACKET_ERRORS``. The word with code 0xFF
comes from the fabric side and is not counted.


Registers
=========

Registers are 32 bits wide. Bits outside a register's field are ignored on a write and read as 0.
Reads of an unmapped address return 0, and writes to a read-only or unmapped address are ignored.
Only a reset of the compute domain clears them. Counters wrap at 2^32.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 18 40

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x42455103
     - Block identifier, ``TAPS`` in bits 7 to 0
   * - 0x01
     - ``STEP``
     - RW
     - 6
     - LMS step size mu in bits 3 to 0
   * - 0x02
     - ``LAMBDA``
     - RW
     - 0x8000
     - RLS forgetting factor in bits 15 to 0, Q1.15. RLS uses values below 0x7800 as 0x7800 and
       values above 0x8000 as 0x8000, and the register keeps the value as written.
   * - 0x03
     - ``VALID_COUNT``
     - RO
     - 0
     - Valid-cycle counter
   * - 0x04
     - ``ACCEPTED``
     - RO
     - 0
     - Descriptors accepted
   * - 0x05
     - ``REJECT_SHORT``
     - RO
     - 0
     - Descriptors rejected as short
   * - 0x06
     - ``REJECT_LATE``
     - RO
     - 0
     - Descriptors rejected as late
   * - 0x07
     - ``REJECT_HORIZON``
     - RO
     - 0
     - Descriptors rejected as beyond the horizon
   * - 0x08
     - ``REJECT_OVERLAP``
     - RO
     - 0
     - Descriptors rejected as overlapping
   * - 0x09
     - ``WARM_FAILS``
     - RO
     - 0
     - Warm loads whose check code was wrong
   * - 0x0A
     - ``RLS_OVERRUNS``
     - RO
     - 0
     - Bursts whose RLS had not finished at the swap
   * - 0x0B
     - ``PACKET_ERRORS``
     - RO
     - 0
     - Error responses sent
   * - 0x10 to 0x1F
     - ``WINDOW[0]`` to ``WINDOW[15]``
     - RW
     - 0
     - ``WINDOW[k]`` holds bits 32k+31 to 32k of the 512-bit window

Each accepted descriptor takes a snapshot of ``STEP`` and ``LAMBDA``. A write to either one
therefore applies to every descriptor that follows it on ``ctl_in`` and to none before it.


Descriptors
===========

A descriptor asks for one burst at start t0 with payload length L. The checks below are made in this
order when the descriptor reaches the sequencer and the queue has room, with ``count`` the value of
the valid-cycle counter in that cycle. The first check that fails rejects the descriptor and
increments its counter. A descriptor that passes all four increments ``ACCEPTED``.

.. list-table::
   :header-rows: 1
   :widths: 6 14 50 30

   * - Order
     - Reason
     - Rejected when
     - Counter
   * - 1
     - Short
     - L < 1,488
     - ``REJECT_SHORT``
   * - 2
     - Late
     - (t0 - ``count``) as a signed 32-bit number < 16
     - ``REJECT_LATE``
   * - 3
     - Horizon
     - (t0 - ``count``) as an unsigned 32-bit number > 2^20
     - ``REJECT_HORIZON``
   * - 4
     - Overlap
     - The end-valid flag is set and (t0 - ``last_end``) as a signed 32-bit number < 0
     - ``REJECT_OVERLAP``

``last_end`` is t0 + 48 + L of the last accepted descriptor. The end-valid flag is set when a
descriptor is accepted and cleared in the cycle in which ``count`` equals ``last_end``, or by a
reset of the compute domain. The overlap check is made only while the flag is set, so a long pause
between bursts, or a pause of more than 2^31 valid cycles after reset, never blocks a correct
descriptor. The horizon check rejects a descriptor whose start is more than 2^20 valid cycles (about
0.93 ms at full rate) ahead, such as one sent before a reset of the compute domain and delivered
after it.

Accepted descriptors wait in a queue of 4, and each entry is freed one step before its start. While
the queue is full, the parser holds the next descriptor, and ``ctl_in_ready`` falls once 9 words
behind it have been taken (8 in the request FIFO and one in the parser's input register). Every
packet behind the held descriptor, a register read among them, is answered only after the queue
frees an entry.


Tap store
=========

The tap store has 64 slots of 512 bits. A slot holds the accumulators of one burst.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 431:0
     - Accumulator a = (pq x 3 + k) x 2 + c in bits 18a+17 to 18a, a signed 18-bit integer, with
       sub-filter pq (0 xx, 1 xy, 2 yx, 3 yy), tap k and part c (0 real, 1 imaginary)
   * - 432
     - Valid flag
   * - 447:433
     - 0
   * - 463:448
     - Check code
   * - 511:464
     - 0

The check code is the CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection and no
final XOR, over bits 447 to 0 fed from bit 447 down to bit 0. For example, a slot whose bits 447 to
0 are all 0 except the valid flag has the check code 0xBC9A.

A write-back writes the burst's accumulators with the valid flag set and a fresh check code. A warm
load reads the slot during the burst's training, at the valid cycle given in the specification
(Burst timeline), and acts as below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Check code
     - Valid flag
     - Outcome of a warm load
   * - right
     - 1
     - Warm start from the stored accumulators
   * - right
     - 0
     - Cold start from the Stokes seed, not counted
   * - wrong
     - any
     - Cold start from the Stokes seed, ``WARM_FAILS`` incremented

The memories are not cleared by any reset. A slot that has not been written since power-up holds
unknown content, and a warm load from it has an undefined outcome. Write every slot that a
descriptor may load warm, either by a write-back or by SLOT_WRITE.

Window
------

You reach a slot only whole, through the 512-bit window (``WINDOW[0]`` to ``WINDOW[15]``). SLOT_READ
copies all 512 bits of the slot into the window and returns a status. SLOT_WRITE commits the window
to the slot in one cycle. Normally the slot receives bits 431 to 0 and the valid flag (bit 432) of
the window, zeros in bits 447 to 433 and 511 to 464, and a fresh check code over the stored bits 447
to 0. With the raw bit set the slot receives all 512 bits of the window unchanged, including its
check code. Raw commits let you restore a saved slot exactly, and they are the only way to store a
slot whose check code is wrong.

.. list-table:: SLOT_READ status
   :header-rows: 1
   :widths: 15 85

   * - Status
     - Slot
   * - 0
     - Check code right, valid flag 1
   * - 1
     - Check code right, valid flag 0
   * - 2
     - Check code wrong


Requests that meet
==================

The tap store serves one access at a time. The accesses of bursts are served in the order of their
steps, and a write-back goes first where two fall on the same step. SLOT_READ and SLOT_WRITE wait
for them. Requests from ``ctl_in`` reach the compute domain through an asynchronous FIFO, so their
valid cycle is not fixed by the stream. The table gives the outcome wherever requests can meet, or
states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Warm load of a burst against a write-back of the same slot
     - Fixed by the timeline. The warm load sees every write-back that acts in its own valid cycle
       or earlier, and none later. With bursts back to back it sees the write-back of the burst two
       earlier and never that of the burst just before, so one ONU in two bursts in a row loads the
       entry from before the first of them.
   * - SLOT_WRITE against a write-back of the same slot
     - Order free. The slot afterwards holds either the window or the burst's accumulators. Its check
       code is right in both cases, unless a raw commit of a wrong code lands last.
   * - SLOT_READ against a write-back of the same slot
     - Order free. The window receives the slot from either before or after the write-back, and the
       status matches what it received.
   * - SLOT_WRITE against a warm load of the same slot
     - Order free. The burst starts from either the old entry or the committed window.
   * - REG_WRITE of ``STEP`` or ``LAMBDA`` against a descriptor
     - Fixed by the order on ``ctl_in``. The write applies to the descriptors that follow it.
   * - REG_WRITE of ``WINDOW[k]`` against SLOT_READ or SLOT_WRITE
     - Fixed by the order on ``ctl_in``.
   * - REG_READ of ``VALID_COUNT`` or of a counter against the stream
     - Order free. The value is the one in the cycle of the read.
   * - Descriptor near the late or horizon limit
     - Order free. The checks use ``count`` in the cycle in which the descriptor reaches the
       sequencer, which depends on the FIFO crossing and on any stall ahead of it (a full queue or a
       response that is not taken). For a fixed outcome, send a descriptor with a lead well above 16
       and well below 2^20, allowing for those stalls.
   * - Descriptor against the end of the last accepted burst
     - Fixed. A start at ``last_end`` or later passes the overlap check, and a start before it fails
       while the end-valid flag is set.


Resets
======

Each reset may be asserted at any time, for at least its minimum length in cycles of its own clock
(see the specification, Resets). The table shows the ports while a reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Port
     - While ``core_rst_n`` is low
     - While ``fab_rst_n`` is low
   * - ``ctl_in_ready``
     - 0 from the third ``fab_clk`` edge after the port falls
     - 0 from the third ``fab_clk`` edge after the port falls
   * - ``ctl_out_valid``
     - May stay 1 for a word already offered, and may offer the closing error word
     - 0 from the third ``fab_clk`` edge after the port falls
   * - ``sym_valid``, ``sym_data``, ``sym_onu``
     - 0 from the fourth ``core_clk`` edge after the port falls
     - Bursts continue unchanged
   * - ``smp_valid``, ``smp_data``
     - Ignored
     - Taken as usual

Every output follows the synchronized reset of its domain, which asserts two to three edges of that
domain's clock after the port falls. The reset ports gate no output directly, so a reset edge never
reaches a register except through a synchronizer. A ``ctl_in`` word taken in the cycles before
``ctl_in_ready`` drops goes into the request FIFO, which the reset empties, and counts as taken for
the discard rule below. A response word taken in the cycles before ``ctl_out_valid`` drops at a
fabric reset is lost with the rest of the FIFO.

Reset of the compute domain alone
---------------------------------

The valid-cycle counter, the descriptor queue, every burst in progress, the end-valid flag, all
registers and counters and the window are cleared, and both FIFOs are emptied. A request or response
that was in a FIFO is lost. The fabric side keeps its packet framing.

* If a request packet was open on ``ctl_in`` at the reset, the block takes and drops every further
  ``ctl_in`` word up to and including the next word with ``ctl_in_last``. A packet that had not started
  is delivered normally.
* If a response was cut, so that the last word taken or still offered on ``ctl_out`` lacks
  ``ctl_out_last``, the block first sends the error word 0xF00000FF with ``ctl_out_last`` set, and
  then new responses. It may send it while the compute domain is still in reset. A word already
  offered stays on the port until it is taken.

Reset of the fabric domain alone
--------------------------------

Both FIFOs are emptied, the fabric-side framing is cleared and the packet parser and the response
framer restart. Nothing is discarded afterwards and no error word is sent, because the scheduler is
reset with ``fab_rst_n``. The sample and symbol streams, the bursts in progress, the registers and
the tap store are not affected.

Both resets
-----------

The outcome is that of a reset of the compute domain, with the fabric framing cleared as for a reset
of the fabric domain.

After a reset
-------------

``ctl_in_ready`` returns two to three ``fab_clk`` edges after the later of the two reset ports rises,
when both synchronized resets have released in the fabric domain and the FIFO is empty. The first
word then taken is the header of a new packet, unless the discard rule above applies. Samples are
counted as given under Sample stream.
