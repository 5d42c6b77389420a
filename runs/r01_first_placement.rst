Run r01: first placement
========================

The first run took the full RTL (``TAPS = 3``) from synthesis to detailed placement, with the flow
scripts of commit bb09c24 before two of its changes: the Booth multipliers in synthesis and setup
repair after placement were not yet in. Clocks were ideal and wires were estimated from placement
at the slow corner (SS, 0.63 V, 100 C), with the 5% derates, 27 ps of setup uncertainty and the scan
flops in.

.. image:: r01_placed.png
   :width: 640

Flops are coloured by unit (filter red, LMS orange, RLS light green, acquisition green, control
brown, fabric pink). The logic between them is grey, because the flat netlist keeps names only on
registers.

Results
-------

The core came out at 258.3 x 161.5 um for 53.8% utilization, and the macro row took 139.5 um of
macros with 12 um channels. Repair fixed 585 slew and 4 capacitance violations with 1,222 buffers.

::

   Synthesized cells 12933.9 um2 with 10849 flops, scan adds 790.9 um2
   Mode func at the slow corner
   worst slack max -1253.8
   tns max -1337435.5
   Cells 110321 (LVT 18987, RVT 78320, SLVT 13014 = 11.8%)
   Utilization 52.8% (22015 of 41711 um2, macros included)

Worst setup slack by unit, from the placed database:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack (ps)
     - Failing endpoints
   * - RLS
     - -1,254
     - 2,067
   * - LMS
     - -669
     - 576
   * - Configuration registers
     - -626
     - 93
   * - Filter
     - -497
     - 539
   * - Stokes estimator
     - -483
     - 170
   * - Rotation solver
     - -423
     - 304
   * - Descriptor checks
     - -419
     - 34

Diagnosis
---------

Each unit was then synthesized alone with the same settings and timed with no wire load. The
filter branch, LMS, Stokes estimator and configuration registers met 888 ps there by 127 to 521 ps.
Most of the loss in the placed design therefore comes from wires and fan-out: the LMS step size
reaches every accumulator through five levels of BUFx2, each sample copy drives all of its
sub-filter's products, and nothing repaired setup after placement. The RLS alone missed by 309 ps.
Its worst path runs from the schedule counter through the operation decoder and the operand
multiplexers into the MAC's input registers, 45 gates deep, so the RLS needs pipelining in the RTL.

With Booth encoding (``synth -booth``) the filter branch alone improved from 718 to 585 ps.

An earlier attempt of this run stopped in repair, which was inserting buffers by the hundred
thousand. The pin stage had placed the west pins up to 985 mm away, because it compared a position
in microns with database units. The stage now stops on any pin outside the die.

Next
----

Booth multipliers in synthesis, timing-driven global placement and setup repair after placement
went into run r02, and the RLS schedule is to be pipelined in the RTL.
