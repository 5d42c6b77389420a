Run r02: Booth multipliers and setup repair
===========================================

Run r02 used the flow of commit 69e8ef4 without its reset-to-output bound: r01's settings with
Booth-encoded multipliers in synthesis (``synth -booth``), ``repair_timing -setup`` after
repair_design, and budgets on the scan-chain ends. Timing is at the slow corner
with ideal clocks, as in r01.

.. image:: r02_placed.png
   :width: 640

Results
-------

Synthesis gave 110,084 cells (r01: 103,299) and 13,407 um2 (r01: 12,934). Setup repair resized
3,398 cells, 2,799 of them by threshold voltage, inserted 219 buffers and stopped at its pass limit::

   [INFO RSZ-0099] Repairing 3787 out of 3787 (100.00%) violating endpoints...
   [INFO RSZ-0051] Resized 3398 instances: 599 up, 0 up match, 0 down, 2799 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -691.9
   tns max -1101338.2
   Cells 117255 (LVT 18814, RVT 82110, SLVT 16331 = 13.9%)
   Utilization 52.9% (22516 of 42561 um2, macros included)

.. list-table::
   :header-rows: 1

   * - Unit
     - r01 worst slack (ps)
     - r02 worst slack (ps)
     - r02 failing endpoints
   * - RLS
     - -1,254
     - -692
     - 1,900
   * - LMS
     - -669
     - -598
     - 555
   * - Stokes estimator
     - -483
     - -593
     - 118
   * - Configuration registers
     - -626
     - -562
     - 100
   * - Rotation solver
     - -423
     - -555
     - 225
   * - Filter
     - -497
     - -478
     - 509

Diagnosis
---------

Repair spent its passes on the RLS paths, which it cannot fix, so the other units gained little. The
worst Stokes path now runs from the input register through 27 cells, nearly all RVT at the weakest
drive, for 1,418 ps. Its wires are short (1 to 10 fF a net), so the loss is in the mapping. The same
unit synthesized alone mapped its products with SLVT cells and met 888 ps by 175 ps. The mapper's own
timing model, which knows no setup time, derate or uncertainty, sees the whole design's paths as met
and chooses small, slow cells for them.

A run with timing-driven global placement was stopped: its repair inside placement added 27,221
buffers (+9.8% area) and took 20 minutes before legalization, at a worst slack still near -1.1 ns.

The output ``ctl_in_ready`` read -460 ps, because the reset ports' one-period bound also covered the
path to the output port and so counted the port's 1,100 ps output budget. That bound now allows the
output budget on top.

Next
----

The RLS schedule is being pipelined in the RTL. The mapper's script and target are compared next:
``ABC_AREA = 1`` (whose script maps for delay) at 888 ps and at a 600 ps target.
