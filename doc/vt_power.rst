==================================
Trenchet-BEQ Vt mix and idle power
==================================

``trenchet_beq`` is built from all three threshold voltages of the ASAP7 library. The specification
allows at most 25% of the standard cells to be SLVT, to meet the product's leakage budget, and
holds the standard-cell power in the idle window of the workload to at most 15% of the power at
full load. Run r18 met both limits on its final database, the routed database before the timing
ECO. Its unit report had not ended, so the breakdowns by unit below are still run r14's.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Figure
     - Run r18
     - Limit
     - Source
   * - SLVT share of the standard cells
     - 15.06%
     - 25%
     - ``make check-vt-mix``, run r18
   * - Idle standard-cell power, share of full load
     - 14.1%
     - 15%
     - ``make check-idle-power``, run r18


Vt mix
======

Synthesis offers the mapper LVT first, then RVT and SLVT, so that flops and clock buffers come out
LVT and SLVT is left for the gates of critical paths. The mapper works against a delay target of
600 ps, a third below the 888 ps period, because its delay model leaves out wires, setup time,
derates and uncertainty. With a target it picks fast cells only where a path needs them. Without
one it relaxed every path to the length of the slowest. Setup repair in the later stages then swaps
the threshold voltage of cells on failing paths (2,799 of the 3,398 cells that it resized after
placement in run r02, and 561 of 1,089 after the clock tree in run r06). Repair has no Vt budget,
so the check alone holds the share. The runs below show how the share moved with the mapper and
the RTL.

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

``make final-check-vt-mix`` counts every threshold voltage on the final database with tap, fill and
decap cells left out, and ``make report-units`` counts them by unit. It gives each flat cell the unit
of the registers or macros that its output reaches first. On the final database of run r14 the two
agree on every count. The table gives the check's counts on the final database of run r18.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run r18, final
     - Cells
     - Share
   * - LVT
     - 18,319
     - 19.4%
   * - RVT
     - 62,067
     - 65.6%
   * - SLVT
     - 14,247
     - 15.1%
   * - All
     - 94,633
     -

In run r14 five units held 89% of its 14,726 SLVT cells. They are the units with multiply, square
and accumulate paths that span a whole cycle, and setup repair swapped the threshold voltage of
cells on those paths.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 18 26

   * - Unit, run r14
     - Cells
     - SLVT cells
     - SLVT share of the unit
     - Share of all SLVT cells
   * - ``acquire.rls``
     - 35,204
     - 6,387
     - 18.1%
     - 43.4%
   * - ``acquire.stokes``
     - 5,946
     - 2,716
     - 45.7%
     - 18.4%
   * - ``filter_unit.filter``
     - 19,846
     - 2,405
     - 12.1%
     - 16.3%
   * - ``acquire.rotation``
     - 4,714
     - 805
     - 17.1%
     - 5.5%
   * - ``filter_unit.lms``
     - 10,954
     - 731
     - 6.7%
     - 5.0%

The RLS holds the most SLVT cells because it is the largest unit and its MAC and scaler carry the
complex products of the gain and inverse-correlation updates. The Stokes estimator has the highest
share, because its power and cross products are squared and summed in one cycle. The control units
(sequencer, configuration registers, parser, tap store, fabric side) stay between 6% and 13% SLVT.
A cell that reaches two units at the same depth is counted in one of them (129 cells in run r14), and
the shared trees of the scan enable and the valid copies go to the unit that holds most of their
nearest loads.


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
the replay read them in run r18. ``make check-idle-power`` runs the workload on the final netlist,
replays each window into a dump, and measures the standard-cell power of both windows at TT with the
macros left out.

On the final database of run r18 the check read 14.1%, from 50.04 mW of standard cells at full load
and 7.04 mW idle, with 28.32 mW and 16.24 mW in the macros. ``make report-units`` replays both
windows on the final database as the check does, and sums each instance's power at TT by unit, with
the clock network apart. It had not ended on run r18's database. On the final database of run r14
the check read 13.5%, and the report gave the figures below, whose unit sums match the design's
totals within 0.01%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run r14, TT, mW
     - Full load
     - Idle
     - Idle share
   * - Standard cells
     - 49.73
     - 6.70
     - 13.5%
   * - Clock network part of it
     - 23.32
     - 5.03
     - 21.6%
   * - Macros (not in the limit)
     - 28.32
     - 16.24
     - 57.3%

In run r14 the clock network's part was its buffers and inverters (10.55 mW at full load, 2.54 mW
idle), its clock gates (0.05 and 0.02 mW) and the internal power of the registers' clock pins (12.72
and 2.47 mW). Sign-off's power figure for the full-load window was 93.4 mW in run r18, a different
measurement from the check's, with the macros and routed parasitics in it.

Where the idle power goes
-------------------------

Between bursts the sample stream keeps running, so a valid sample arrives in every cycle of the idle
window. In run r14 three quarters of the idle power was clocking, and the units below took 90% of
it.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 16 22

   * - Unit, run r14
     - Registers
     - Idle, mW
     - Clock part, mW
     - Share of idle power
   * - ``delay_line``
     - 338
     - 1.35
     - 0.24
     - 20.1%
   * - ``fabric``
     - 638
     - 1.02
     - 1.02
     - 15.2%
   * - Clock tree above the gates
     - 0
     - 0.92
     - 0.92
     - 13.7%
   * - ``config_regs``
     - 888
     - 0.89
     - 0.88
     - 13.3%
   * - ``sequencer``
     - 828
     - 0.84
     - 0.81
     - 12.5%
   * - ``input_stage``
     - 169
     - 0.72
     - 0.47
     - 10.8%
   * - ``parser``
     - 175
     - 0.32
     - 0.32
     - 4.7%

The delay line keeps writing the stream into its three SRAMs, and the input stage registers every
sample, so their logic switches as at full load. The fabric side, the configuration registers, the
sequencer and the parser have no clock gate on most of their registers, so they draw the same power
in both windows, nearly all of it in the clock pins. The gated units (filter, LMS, Stokes estimator,
rotation solver and RLS) drew 0.26 mW together in the idle window of run r14, against 41.4 mW at
full load. Gating the configuration registers by their write enable would be the next saving, about
0.9 mW, and is not done.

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
