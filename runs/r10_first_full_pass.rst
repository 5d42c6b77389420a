Run r10: first full pass
========================

Run r10 took the placement of run r05 through the clock-tree stage with hold buffers freed,
global routing with repair at both corners, detailed routing on M2 to M7, fill, GDS and the whole
sign-off run. It ran on 8 threads in a build folder of its own.

Clock tree
----------

::

   scan_en drives 18 pins
   Round 12: 9 chains, worst 11.3 ps above the free registers' mean
   Removed 68 delay buffers
   Clock core_clk
    494.24 source latency acquire.busy$_SDFFE_PP0P_/CLK ^
   -123.39 target latency unit_gates.g_unit[1].unit_gate.gate_cell/CLK ^
   worst slack max 0.3
   worst slack min 11.0

With the HB hold buffers the tree stage ended at +0.3 ps setup and +11.0 ps hold, against -15.0 and
-81.9 ps in run r09. The setup skew that OpenSTA reports is the unit gate's enable check, whose clock
pin is 370 ps earlier than its registers.

Global route
------------

A first attempt of the stage repaired hold to +15 ps, but the following incremental route put some of
the new HB4xp67 cells in front of long wires to the tap store's SRAM pins (44 fF, 1,060 ps of slew),
and setup read -668 ps. The stage now repairs slew again after hold repair and then setup without
removing buffers. The second attempt gave::

   Total          5487436       1162069           21.18%             0 /  0 /  0
   worst slack max -361.0      (before repair)
   worst slack min -30.0
   worst slack max 1.4         (after repair)
   worst slack min -52.2

Hold ends 52 ps short after the last slew and setup repair, whose moves the stage does not check
for hold again.

Detailed route and sign-off
---------------------------

Detailed routing took 111 minutes on 8 threads and 40 GB at its peak. It fell from 34,998
violations after the first of its 52 passes to 4,546 after the third, 181 after the fourth and 5
after the fourteenth, and the last 38 passes left those 5::

   [INFO DPL-0001] Placed 136294 filler instances.
   [INFO DRT-0199]   Number of violations = 5.
   Total wire length = 682547 um.
   Total number of vias = 1118575.
   [INFO ANT-0002] Found 0 net violations.

The five are M7 shorts between signal wires and VDD or VSS over the tap store, where the grid's via
stacks from the SRAM pins reach M8 and M9. The stage's own extraction read +56.9 ps setup and -48.8
ps hold, against the sign-off figures below, so the flow saw no setup miss.

The whole sign-off run took 48 minutes with 8 jobs, nearly all of it in the rtl check, and ended::

   SIGNOFF FAIL trenchet_beq (not signed off): 7 passed; failed: gatesim, equiv, structure,
   placement, macros, grid, antenna, power, corners, parasitics, clocks, sdc, constrained,
   exceptions, record; open: rtl, crossings, routing, ir, drc, lvs, slack, electrical

Every failed check failed only on its own pending row, written before the layout existed, under
which nothing failed any more. A second whole run with the rows renewed (6 jobs) ended::

   SIGNOFF FAIL trenchet_beq (not signed off): 20 passed; failed: rtl, crossings; open: routing,
   ir, drc, lvs, slack, electrical

The rows for rtl and crossings were added while it ran; ``signoff run --only crossings`` then read
OPEN. Its figures equal the first run's in runs/signoff.csv. The misses:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - slack setup/func/SS
     - -51.8 ps on 60 endpoints, -764 ps in all, worst tap_store.check_q to tap_store.crc_q
   * - slack hold/func/FF, hold/shift/FF
     - -29.2 ps on 7 endpoints, the tap store's SRAM data inputs
   * - electrical slew/func/SS, slew/shift/SS
     - 347 pins over 320 ps, worst 389.5 ps
   * - electrical port_buffers
     - 22 ports reach logic without a buffer
   * - routing, lvs shorts
     - the 5 M7 shorts above
   * - drc rule/V6.S.1-2-3, rule/M7.W.2
     - 6,849 and 21 markers in the grid's via stacks
   * - ir drop/VDD, drop/VSS
     - 6.84% and 4.48% at the RLS register files
   * - crossings unlisted
     - the FIFO pointers, the FIFO words and the reset ports had no ``[[crossing]]`` entry
   * - rtl outputs, registers, macros
     - ctl_in_ready, 10,629 of 12,939 register next states and 79 SRAM inputs differ from the RTL
       as the check reads it, while equiv and gatesim pass; not yet analysed

The project's own checks on the final database: floorplan PASS (55.9%), scan shift PASS (17 chains,
13,237 flops), four-state reset PASS, Vt PASS (14.37% SLVT), clock tree PASS at SS and FF, idle
power FAIL (16.5% of full load, 8.25 of 49.8 mW at TT). The floorplan check first failed at 95.6%,
because it counted the fill; it now leaves filler and decap cells out.

Next
----

The timing ECO stage (``flow/eco.tcl``) repairs hold, slew and setup on extracted wires and routes
the touched nets again, and can take the five shorted nets with it. The grid needs a ``-cut_pitch``
on its M2 to M9 via stacks and straps across the RLS register files, which reruns the flow from the
grid. The ports need buffers ahead of placement repair.
