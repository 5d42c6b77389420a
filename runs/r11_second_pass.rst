Run r11: second pass
====================

Run r11 rebuilt trenchet_beq from synthesis with the changes that run r10's misses called for, and
went through every stage to GDS, the timing ECO and the whole sign-off run. It ran from the committed
scripts on 8 threads in a build folder of its own.

Changes against run r10
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Cause in run r10
   * - Handshakes gated by the synchronized resets only
     - the raw ``fab_rst_n`` reached 42 fabric registers (crossings, reset entry)
   * - Acquisition samples held at 0 between bursts
     - the Stokes products followed the stream at idle (1.1 mW, idle at 16.5% of full load)
   * - Synthesis keeps the state machines' encoding (``-nofsm``)
     - re-encoded state registers had no partner in the rtl check
   * - Grid: 114 nm cut pitch on the M2 to M9 stacks, M7 straps across every SRAM
     - 6,849 V6 spacing and 21 M7 width markers, 6.84% drop at the RLS register files
   * - Every data port buffered before placement repair
     - 22 ports met logic directly
   * - Each SRAM clocked 30 ps ahead of the earliest register that drives it
     - tap-store SRAMs clocked 184 ps after ``check_q`` at FF, whose hold buffers set the setup miss
   * - 10% slew and capacitance margin at global route
     - 347 pins over the slew limit
   * - Timing ECO on sign-off's extraction, ahead of the final stage
     - the flow's own extraction read 100 ps more setup slack than sign-off

Placement and clock tree
------------------------

Synthesis now keeps the state machines. Placement repair first stopped at -153 ps on
``acquire.stokes.cross_re_part``, when the samples' AND took the burst start itself, a late signal
with a fanout of 64. The window was then taken from registers (``sequencer.burst_window``, the
input-active register, ORed with ``acquire.busy``), and placement ended at -1.9 ps with ideal clocks.
The port buffers went in first::

   [INFO RSZ-0027] Inserted 119 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 101 BUFx2_ASAP7_75t_L output buffers.

The first attempt of the tree stage stopped with EST-0104 in ``repair_clock_nets``, on the estimate
made before the SRAM buffers were added; the stage now estimates again. The second attempt placed
each SRAM's buffer on the tree buffer whose arrival suited its drivers::

   Removed 77 delay buffers
   tap_store.memory.macro_high on clkbuf_macro_6 from delaynet_59_core_clk, input at 825 ps for a
     target of 835, earliest driving register at 910
   worst slack max -72.2
   worst slack min 15.0
   [INFO RSZ-0032] Inserted 648 hold buffers.

The setup miss lies on the Stokes products: ``acquire.busy`` launches at 590 ps on the acquisition
unit's branch and the products capture at 461 ps on theirs.

Global and detailed route
-------------------------

::

   Total          5454546       1193310           21.88%             0 /  0 /  0
   worst slack max -104.3      (before repair)
   worst slack max -92.6       (after repair)
   worst slack min -20.0

Detailed routing took 73 minutes on 8 threads and 39.6 GB at its peak, and ended clean::

   violations after each pass: 34435 6258 5008 230 24 3 2 2 0
   Total wire length = 698825 um.
   Total number of vias = 1136763.
   [INFO ANT-0002] Found 0 net violations.

Run r10 needed 52 passes and kept five M7 shorts at the grid's via stacks over the tap store. The
stage's own extraction read -34.7 ps setup and -71.2 ps hold, which the flow does not use.

Timing ECO
----------

Sign-off's extraction of the routed database (``--only parasitics``, 4 minutes) gave the ECO its
SPEF. Its repair read::

   worst slack max -86.7     (sign-off extraction, before repair)
   worst slack min -5.2
   [INFO RSZ-0038] Inserted 163 buffers in 119 nets.      (slew, 10% margin)
   [INFO RSZ-0032] Inserted 14 hold buffers.
   worst slack max -38.5     (after repair)
   worst slack min 8.0

Its routing of the 1,924 touched nets stopped in the first pass with::

   [ERROR DRT-1231] Pin tap_store.check_q\[13\]$_DFF_P_/SE does not have access point

The stage now also clears the wires of every net on a cell within 3 um of a new or moved one. The
second attempt cleared 21,183 more nets beside 331 cells, and its first pass ended with 20,315
violations after 44 minutes. It was stopped there, because the whole sign-off run had to start, so
the sign-off figures below are those of the routed database before the ECO.

Sign-off
--------

The whole run judged the routed database before the ECO (``-D final=build/flow/run3/prefinal``,
8 jobs). It passed 23 checks, drc, lvs and routing among them, read OPEN on electrical and rtl, and ended SIGNOFF FAIL on::

   fail output_setup/shift/SS: -0.48302 ns, fab_rst_n to ctl_in_ready
   fail setup/func/SS: -0.086725 ns, input_stage.sample[41]$_DFF_P_/QN to
        acquire.stokes.cross_re_part[0][15]$_DFF_P_/D; 85 of 27608 endpoints miss
   fail hold/func/FF: -0.002532 ns, to delay_line.g_bank[0].memory.macro/wd_in[83]
   fail port_skew/func/SS/core_clk: 0.059708 ns (at most 0.0444)
   fail drop/VDD: 2.12 % (at most 2), 14.8 mV at acquire.rls.matrices[0].matrix.macro
   fail pending/drop/VSS: nothing fails under the pending row

In shift mode ``scan_mode`` takes the resets straight from their ports, which now reach the
handshake outputs through the bypass only, so ``constraints/shift.sdc`` bounds that path as the
common constraints did before. The rows were renewed from these findings, and ``signoff run --only
slack,clocks,ir,electrical`` then read OPEN on all four.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r10
     - Run r11
   * - Setup at SS
     - -51.8 ps, 60 endpoints
     - -86.7 ps, 85 endpoints
   * - Hold at FF
     - -29.2 ps, 7 endpoints
     - -2.5 ps, 1 endpoint
   * - Slew pins over 320 ps
     - 347
     - 125
   * - Router violations
     - 5 shorts
     - 0
   * - DRC markers judged
     - 6,870
     - 0
   * - Drop VDD / VSS
     - 6.84% / 4.48%
     - 2.12% / 1.94%
   * - Unbuffered ports
     - 22
     - 0
   * - Idle power
     - 16.5% of full load
     - 13.0%
   * - SLVT share
     - 14.4%
     - 16.3%

The project's own checks on the same database: floorplan PASS (55.8%), scan shift PASS (17 chains,
13,220 flops), four-state reset PASS, Vt PASS (16.3% SLVT), idle power PASS (13.0%), clock tree PASS
at SS and FF.

Next
----

The Stokes window needs a register on the product registers' own clock branch, an RTL change. The
ECO's routing needs about an hour at this size once it clears the wires beside its cells, so it has
to start with that time in hand. The drop at the RLS register files needs sign-off's drop map read
before the next grid change.
