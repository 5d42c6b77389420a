Run r03: RLS pipelined
======================

Run r03 placed the RTL of commit 9962254, in which the RLS decodes each operation five clocks ahead
and multiplies in registered nibbles, with the flow of r02 and two fixes that came later in commit
4961335: east pins under the outermost macro column, and stitching that removes the tied scan_out
drivers. Nothing else in the flow changed.

.. image:: r03_placed.png
   :width: 640

Results
-------

::

   Synthesized cells 14628.4 um2 with 13026 flops, scan adds 949.6 um2
   Core 269.622 x 168.480 um (45426 um2), utilization 0.537
   [INFO RSZ-0051] Resized 2202 instances: 275 up, 0 up match, 0 down, 1927 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Mode func at the slow corner
   worst slack max -105.0
   tns max -52088.4
   Cells 126032 (LVT 22307, RVT 80293, SLVT 23432 = 18.6%)
   Mode shift at the slow corner
   worst slack max 75.3

.. list-table::
   :header-rows: 1

   * - Unit
     - r02 worst slack (ps)
     - r03 worst slack (ps)
     - r03 failing endpoints
   * - LMS
     - -598
     - -105
     - 476
   * - RLS
     - -692
     - -102
     - 644
   * - Filter
     - -478
     - -99
     - 219
   * - Stokes estimator
     - -593
     - -86
     - 42
   * - Configuration registers
     - -562
     - -62
     - 7
   * - Rotation solver
     - -555
     - -55
     - 61

The fabric clock meets with 448 ps to spare.

Diagnosis
---------

Only the RLS changed, yet every unit gained 400 to 500 ps. The mapper's speed script has no delay
target: it maps the design for the delay of its slowest path and then relaxes every other path to
that length to save area. With the RLS operand path gone, the slowest path became much shorter, and
the rest of the design was mapped faster with it. The core grew to 269.6 x 168.5 um, because the
RLS pipeline added 2,177 flops.

Next
----

Run r04 takes the remaining RTL changes of commit 4fc5d18 (filter products and LMS gradients in sum
and carry form, counters and descriptor sums in bytes).
