===========================
Trenchet-BEQ design review
===========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
Every finding below was shown with a failing case, and the plan was changed as stated. A second
review of the changed plan found the cases in the second table, all of which held. Testbench runs
are named by their plusarg (``+test=NAME``).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A warm entry read during the preamble of burst C was loaded into the LMS shadow registers
       while burst B's payload still needed B's refined taps. With ONUs A, B, A back to back the same
       read also raced A's write-back.
     - Serious
     - RLS keeps its own working set. The warm read is fixed at t0+36, after the write-back of the
       burst two earlier, and every boundary event is a fixed count of valid cycles.
     - ``+test=workload`` (one ONU twice in a row, an A, B, A pattern, every slot read back)
   * - 2
     - Outputs exist for payload only, so back-to-back minimum bursts give 1,488 symbols per 1,536
       valid cycles and a throughput taken over all valid cycles reads 0.969.
     - Serious
     - Throughput is counted per valid cycle that carried payload in.
     - ``+test=workload`` (``payload_symbols_per_valid_cycle`` held at 1.0)
   * - 3
     - In the transposed form a tap on an older sample reaches the output one or two cycles after the
       newest tap, so a single loop delay for every tap made the model disagree with the RTL.
     - Minor
     - The specification gives the loop delay of each tap, 10 + floor(k/2), and the model uses it.
     - ``+test=tracking`` (polarization rotating during the payload)
   * - 4
     - The 64x256 macro has no write mask, so a 32-bit configuration write needs read, modify and
       write, and a write-back between the read and the write is lost.
     - Minor
     - A slot is reached only whole, through the 512-bit window committed in one cycle.
     - ``+test=window`` (commit and read against a burst in flight, both orders accepted)
   * - 5
     - The block-diagonal inverse correlation assumes no cross-polarization term. Over 16 random
       QPSK symbols that term reaches about 3 against a diagonal of 16.
     - Minor
     - The two training sequences have zero cyclic cross-correlation at symbol lags -1, 0 and +1.
       This is only a partial fix. The odd samples and the guard symbols still carry a cross term,
       and RLS ends at a training error of about 1,000 against 21 for exact least squares. A
       correction with the cross block, about 224 more clocks and within the budget, is not adopted,
       so the case stays open.
     - Model test of the sequences and of convergence against least squares
       (``model/test_acquisition.py``), ``+test=workload``
   * - 6
     - With the training and RLS memories turned to face south, the north macro row needs 223 um in
       a 210 um core.
     - Serious
     - Every macro stands upright in one north row, with Px and Py stacked in one column. The row
       with its channels takes at most 211.5 um of a core about 220 um wide.
     - First floorplan and placement run, floorplan check in CI (``make check-floorplan``)
   * - 7
     - After a reset during a gap in the stream every clock gate stays closed, so the synchronous
       reset never reaches the datapath. Registers keep X or the old burst and can fire a stale
       write-back.
     - Serious
     - The synchronized reset is ORed into every clock-gate enable, and each reset has a minimum
       length in cycles of its own clock.
     - ``check-reset-x`` (four-state Icarus), ``+test=reset_core``, ``+test=reset_fab``,
       ``+test=reset_both``, and the four bench runs from random register states (finding 19)
   * - 8
     - The fabric stream had no framing, so a reset of one domain in mid-packet left the parser one
       word out of step for good.
     - Serious
     - ``ctl_in_last`` and ``ctl_out_last`` frame packets, and either reset empties both FIFOs and
       restarts the parser and the framer.
     - ``+test=reset_core``, ``+test=reset_fab`` (configuration read after a reset in mid-packet)
   * - 9
     - A descriptor starting inside the previous burst passed the length and lead-time checks, so two
       bursts shared RLS and the filter.
     - Serious
     - Such a descriptor is rejected as overlapping and counted.
     - ``+test=descriptors``
   * - 10
     - A 64x256 macro turned by 90 degrees puts its 521 M4 pins at 0.048 um pitch on a horizontal
       edge, where V4 cuts reach only about half of them.
     - Serious
     - Macros keep an upright orientation (R0, MY, MX or R180).
     - Floorplan check in CI, routed macro pins with no open
   * - 11
     - At ``TAPS = 3`` the units add up to about 54,000 cells before buffers, and the planned cell
       area of 7,000 um2 was too small for about 7,000 scan flops.
     - Serious
     - ``TAPS`` stays at 3 when the first count is above 50,000, the miss of the planned size is
       listed as open, and the area is derived from the flop count.
     - Cell counts of every placed run in ``runs/``, last run r05 (88,522 synthesized, 94,880
       placed)
   * - 12
     - The kit's Verilog for two of the macros ORs each write into the old word and the other two
       are empty stubs, so the first delayed payload symbol mismatched.
     - Serious
     - The project writes its own model of all four macros.
     - Every testbench run on the RTL, and gate-level runs with those models
   * - 13
     - A 10% derate on the typical-only macro views is less than the kit's own TT to SS slowdown of
       1.4 to 1.5.
     - Minor
     - Macro arcs are derated by 1.5 late at the slow corner and 0.7 early at the fast corner, and
       figures that rest on them are marked as estimates.
     - Slow-corner timing of the SRAM paths in run r05 (every path met, the
       training-memory address by 42 ps)


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - The overlap check compared the start with the end of the last accepted burst modulo 2^32.
       After more than 2^31 valid cycles without a burst (1.9 s), or after a reset followed by a long
       pause, every correct descriptor looked as if it started before that end and was rejected.
     - Serious
     - The overlap check applies only while the end-valid flag is set. The flag is set on acceptance
       and cleared when the counter reaches the burst's end and by reset.
     - ``+test=descriptors``. The wrap itself needs 2^31 valid cycles and is checked in
       ``model/test_model.py`` at counter values past 2^31 and across 2^32.
   * - 15
     - After a reset of the compute domain alone the scheduler sent the rest of a cut packet, and the
       restarted parser took a data word as a header. That could start a false burst or commit a
       wrong tap set with a valid check code. A cut response was joined to the next one.
     - Serious
     - Packet-open flags live in the fabric domain and are cleared only by its reset. After a reset
       of the compute domain alone the rest of an open request is dropped, and an open response is
       closed with an error word that carries last.
     - ``+test=reset_core``, ``+test=reset_cdc``
   * - 16
     - A descriptor held on ``ctl_in`` across a reset of the compute domain alone arrived after the
       counter had restarted, so its start lay far in the future. It was accepted and then blocked
       every correct descriptor for up to 1.9 s.
     - Serious
     - A descriptor whose start is more than 2^20 valid cycles ahead is rejected and counted.
     - ``+test=descriptors`` (beyond the horizon)
   * - 17
     - Only the release of each reset was synchronized. A reset of the fabric domain reached
       registers of the running compute domain at an arbitrary point in the cycle, so the
       descriptor queue could advance without storing a whole entry.
     - Serious
     - Each reset is synchronized into both domains for assertion and release, and the minimum
       lengths let the slower receiving clock capture it.
     - ``+test=reset_cdc``, ``+test=reset_both``, clock-domain crossing check
   * - 18
     - Each 3x3 block corrected the whole error at every training symbol, because the
       cross-polarization terms cancel only over the whole sequence. The taps stayed about 0.1 from
       the least-squares solution after 16 symbols.
     - Serious
     - The seed taps are held during training, the correction is accumulated, and each block's final
       P is applied once at the end (36 more MAC operations per burst).
     - ``model/test_acquisition.py`` (the example reaches (1, 0) after 6 symbols, where the split
       recursion stays at (1.1, 0.1)), ``+test=workload``


Later findings
==============

These were found while testing and constraining the design.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - Removing the reset term from a unit clock gate changes no output from a clean start, because
       every gated register with a reset is cleared on the one edge that passes while the enable is
       still high. The filter gate's term showed only from 2 of 12 random start states, so the bench
       alone does not guard the fix of finding 7.
     - Minor
     - None in the design. Four bench runs start from a random register state, so that a unit gate
       left closed through the power-up reset shows in the first burst. The four-state check does
       not hold the term, since X edges reach the gated registers without it.
     - ``+test=gaps``, ``+test=tracking``, ``+test=warm_fail`` and ``+test=descriptors,counters``
       with Verilator seeds 4, 7, 13 and 19. Without the term in all three unit gates, or in the
       filter or acquisition gate alone, each of them fails. Without the delay-line gate's term
       alone, all 12 runs passed at 30 seeds each, because valid steps flush that gate's registers
       before the payload reads them. The mutants check keeps that mutant as a survivor.
   * - 20
     - Each reset port gates ``ctl_in_ready``, and ``fab_rst_n`` also ``ctl_out_valid``, without a
       register, so a reset can change these outputs at any point of a ``fab_clk`` cycle. The
       scheduler's capturing flop can then go metastable on that edge.
     - Minor
     - The handshakes follow the synchronized resets only, so ``ctl_in_ready`` and ``ctl_out_valid``
       drop from the third ``fab_clk`` edge after a reset port falls. A word taken before then is lost
       with the FIFO that the reset empties, and counts as taken for the discard rule.
     - Port rules and ``reset_core``, ``reset_fab``, ``reset_both`` (words offered as the reset falls
       and held through it); the crossings check of sign-off
