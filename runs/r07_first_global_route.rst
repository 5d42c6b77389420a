Run r07: first global route
===========================

Run r07 routed the clock-tree database of run r06 globally with ``flow/route_global.tcl``:
signals on M2 to M7, clocks on M4 to M7, 25% of every layer's capacity held back, then timing at the
slow corner from the routed wires with propagated clocks. It ran on 4 threads outside CI.

.. image:: r07_global_route.png
   :width: 640

Results
-------

::

   [INFO GRT-0002] Maximum degree: 13281
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              895611        355837           39.73%             0 /  0 /  0
   M3             1196105        363375           30.38%             0 /  0 /  0
   M4              926423        212849           22.98%             0 /  0 /  0
   M5              965004         86110            8.92%             0 /  0 /  0
   M6              783859        103568           13.21%             0 /  0 /  0
   M7              720460         11636            1.62%             0 /  0 /  0
   Total          5487462       1133375           20.65%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 822824 um
   [INFO GRT-0303] Global routing runtime = 00:07:11
   worst slack max -204.5
   tns max -9847.8
   worst slack min 0.4

Diagnosis
---------

The design routes with no overflow and room to spare, so the floorplan's 54% leaves enough
tracks. Setup lost about 196 ps against the placement estimate of r06, which is the gap a repair at
global route must close before detailed routing. Its paths were not read in this run.

The net of degree 13,281 is ``scan_en``: it reaches every scan flop and clock gate unbuffered,
because the functional constraints hold it at 0 and repair skips a constant net. The shift mode
needs it buffered, by a repair run against the shift constraints or a buffer tree of its own, before
the full pass routes it.
