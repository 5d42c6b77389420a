==================================
Trenchet-BEQ Vt mix and idle power
==================================

``trenchet_beq`` is built from all three threshold voltages of the ASAP7 library. The specification
allows at most 25% of the standard cells to be SLVT, to meet the product's leakage budget, and
holds the standard-cell power in the idle window of the workload to at most 15% of the power at
full load. Run r18 after the Vt swap met both limits on its final database, which is run r18's
routed database after ECO round 1 and the Vt swap stage that put 3 cells on SLVT. Run r21, the
release run, built the block again from an empty build folder. Its databases equal run r18's up to
ECO round 1's repair, so only the wires of that round and the 3 cells of its Vt swap can differ. On its final database ``make check-vt-mix``, ``make check-idle-power`` and
``make report-units`` gave every figure of this note that they print as in run r18 after the Vt
swap (SLVT 14,269 cells, 15.00%; 19 units and 95,096 cells; 50.077 mW at full load and 7.043 mW
idle, 14.1%; every row of the power table by unit), so the figures below, which name run r18,
hold for release 1.0 too.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Figure
     - Value
     - Limit
     - Source
   * - SLVT share of the standard cells
     - 15.00%
     - 25%
     - ``make check-vt-mix``, run r18 after the Vt swap
   * - Idle standard-cell power, share of full load
     - 14.1%
     - 15%
     - ``make check-idle-power``, run r18 after the Vt swap


Vt mix
======

Synthesis offers the mapper LVT first, then RVT and SLVT, so that flops and clock buffers come out
LVT and SLVT is left for the gates of critical paths. The mapper works against a delay target of
600 ps, a third below the 888 ps period, because its delay model leaves out wires, setup time,
derates and uncertainty. With a target it picks fast cells only where a path needs them. Without
one it relaxed every path to the length of the slowest. Setup repair in the later stages then swaps
the threshold voltage of cells on failing paths (2,799 of the 3,398 cells that it resized after
placement in run r02, and 561 of 1,089 after the clock tree in run r06). After the ECO rounds the
Vt swap stage replaces the slowest RVT or LVT cell of each path with less than 5 ps of setup slack
at SS by the SLVT cell of the same size, which keeps every wire (3 cells in run r18 after the Vt
swap). Neither repair nor the swap has a Vt budget, so the check alone holds the share. The runs
below show how the share moved with the mapper and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Run
     - SLVT share
     - Change
   * - r03
     - 18.6%
     - RLS pipelined, stock mapper script without a delay target
   * - r03b
     - 22.7%
     - The same RTL with the delay-targeted mapper at 600 ps
   * - r05
     - 15.4%
     - Every RTL change of that pass with the delay target
   * - r12
     - 15.1%
     - Third full pass, final database after the timing ECO
   * - r13
     - 15.3%
     - Closure pass, final database after the first ECO round
   * - r14
     - 15.25%
     - The ECO round again on run r13's routed database
   * - r18
     - 15.06%
     - Registered RLS operand selects and queue gate enables, routed database without the ECO
   * - r18 after the Vt swap
     - 15.00%
     - ECO round 1 on run r18's routed database, then 3 cells swapped to SLVT

``make final-check-vt-mix`` counts every threshold voltage on the final database with tap, fill and
decap cells left out, and ``make report-units`` counts them by unit. It gives each flat cell the unit
of the registers or macros that its output reaches first. On the final database of run r18 after the
Vt swap the two agree on every count below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run r18 after the Vt swap
     - Cells
     - Share
   * - LVT
     - 18,377
     - 19.32%
   * - RVT
     - 62,450
     - 65.67%
   * - SLVT
     - 14,269
     - 15.00%
   * - All
     - 95,096
     -

In run r18 after the Vt swap five units hold most of the 14,269 SLVT cells. They are the units with
multiply, square and accumulate paths that span a whole cycle, and setup repair swapped the
threshold voltage of cells on those paths.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 18 26

   * - Unit, run r18 after the Vt swap
     - Cells
     - SLVT cells
     - SLVT share of the unit
     - Share of all SLVT cells
   * - ``acquire.rls``
     - 34,212
     - 5,896
     - 17.2%
     - 41.3%
   * - ``acquire.stokes``
     - 6,435
     - 2,889
     - 44.9%
     - 20.2%
   * - ``filter_unit.filter``
     - 19,691
     - 2,276
     - 11.6%
     - 16.0%
   * - ``acquire.rotation``
     - 4,661
     - 818
     - 17.5%
     - 5.7%
   * - ``filter_unit.lms``
     - 10,710
     - 734
     - 6.9%
     - 5.1%

The RLS holds the most SLVT cells because it is the largest unit and its MAC and scaler carry the
complex products of the gain and inverse-correlation updates. The Stokes estimator has the highest
share, because its power and cross products are squared and summed in one cycle. The control units
(sequencer, configuration registers, parser, tap store, fabric side) stay between 6% and 13% SLVT.
A cell that reaches two units at the same depth is counted in one of them (97 cells in run r18
after the Vt swap), and the shared trees of the scan enable and the valid copies go to the unit that
holds most of their nearest loads.


Idle power
==========

The sustained workload marks two windows for the power measurement.

.. list-table::
   :header-rows: 1
   :widths: 14 20 24 42

   * - Window
     - Workload cycles
     - Bench time
     - Content
   * - Full load
     - 3,093 to 15,323
     - 2,842.93 to 13,703.2 ns
     - From the first payload symbol out to the last input sample of the ninth back-to-back burst.
       Symbols leave through every payload while the later bursts are acquired.
   * - Idle
     - 17,028 to 19,028
     - 15,217.2 to 16,993.2 ns
     - 2,000 cycles, starting about 160 cycles after the last symbol, with the stream running and
       no burst scheduled

The cycles are lines of the workload's sample file, and the times are the bench's window marks as
the replay read them in run r18 after the Vt swap. ``make check-idle-power`` runs the workload on
the final netlist, replays each window into a dump, and measures the standard-cell power of both
windows at TT with the macros left out. ``make report-units`` replays both windows in the same way
and sums each instance's power at TT by unit, with the clock network apart. On the final database
of run r18 after the Vt swap its unit sums matched the design's totals (0.00% apart).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Run r18 after the Vt swap, TT, mW
     - Full load
     - Idle
   * - Standard cells (``make check-idle-power``)
     - 50.075
     - 7.043
   * - Clock network part of it (``make report-units``)
     - 23.687
     - 5.399
   * - Tree buffers and inverters
     - 10.684
     - 2.706
   * - Clock gates
     - 0.055
     - 0.019
   * - Internal power of the registers' clock pins
     - 12.948
     - 2.673
   * - Macros, not in the limit (``make check-idle-power``)
     - 28.322
     - 16.236

The idle window drew 14.1% of the full-load standard-cell power, against the limit of 15%.
Sign-off's power figure for the full-load window was 93.49 mW in run r18 after the Vt
swap, a different measurement from the check's, with the macros and routed parasitics in it.

Where the idle power goes
-------------------------

Between bursts the sample stream keeps running, so a valid sample arrives in every cycle of the idle
window. In run r18 after the Vt swap 5.399 mW of the 7.043 mW drawn in the idle window was clocking,
and the units below took most of the idle power.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 16 22

   * - Unit, run r18 after the Vt swap
     - Registers
     - Idle, mW
     - Clock part, mW
     - Share of idle power
   * - ``delay_line``
     - 338
     - 1.396
     - 0.270
     - 19.8%
   * - ``sequencer``
     - 828
     - 1.098
     - 1.071
     - 15.6%
   * - Clock tree above the gates
     - 0
     - 1.066
     - 1.066
     - 15.1%
   * - ``fabric``
     - 638
     - 1.022
     - 1.018
     - 14.5%
   * - ``config_regs``
     - 888
     - 0.851
     - 0.841
     - 12.1%
   * - ``input_stage``
     - 169
     - 0.660
     - 0.448
     - 9.4%
   * - ``parser``
     - 175
     - 0.307
     - 0.305
     - 4.4%

The delay line keeps writing the stream into its three SRAMs, and the input stage registers every
sample, so their logic keeps switching in the idle window (59.9% and 70.8% of their full-load
power). The sequencer, the fabric side, the configuration registers and the parser have no clock
gate on most of their registers, so they draw the same power in both windows, nearly all of it in
the clock pins. The gated units (filter, LMS, Stokes estimator, rotation solver and RLS) draw
between 0.3% and 1.9% of their full-load power in the idle window, the RLS for example 0.119 mW
against 15.048 mW. Gating the configuration registers by their write enable would save up to their
clock part, 0.841 mW, and is not done.

Clock gates
-----------

Each gate is one ``beq_clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R``. Its enable is ORed with
the synchronized reset of its domain, and ``scan_en`` opens it in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 28 26 30 16

   * - Gate
     - Opened by
     - Stops
     - In the idle window
   * - ``unit_gates.g_unit[0]``
     - Delayed context active, or a shadow load
     - Filter and LMS, with the gates below them
     - closed
   * - ``unit_gates.g_unit[1]``
     - Burst start, or acquisition busy
     - Stokes estimator, rotation solver, training SRAM, RLS and its register files, with the
       gates below them
     - closed
   * - ``unit_gates.g_unit[2]``
     - Delayed context active
     - Read registers and unpacking of the delay line, with the gates below them
     - closed
   * - Bank gates of the filter branches, the filter output, the LMS datapath and the Stokes
       products
     - Valid enable
     - Their banks in gaps of the stream
     - closed with their unit
   * - Stokes sums, each LMS accumulator bank, LMS shadow taps
     - Their load or update
     - Those registers between loads
     - closed with their unit
   * - Delay-line write side, valid-cycle counter
     - Valid enable
     - Those registers in gaps of the stream
     - open
   * - Window words, descriptor-queue and burst-context entries, tap-store check register
     - Their load
     - Those registers between loads
     - open only on a load

The unit gates sit near the root of the tree and the bank gates next to their banks, so that a
closed unit gate stops its whole branch. In the idle window only the tree above the closed unit
gates and the branches without a unit gate keep running.
