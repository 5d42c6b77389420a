Run r09: clock tree with shortened delay chains
===============================================

Run r09 took the clock-tree stage of run r08 with the delay chains shortened, then global routing
with repair at both corners. It was stopped in the last incremental global route of that stage,
after 20 minutes without output, once the tree stage of run r10 had shown a better hold repair.

Results
-------

::

   Round 12: 9 chains, worst 11.3 ps above the free registers' mean
   Removed 68 delay buffers
   worst slack max -189.6      (tree, before repair)
   worst slack min -153.9
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 238 hold buffers.
   worst slack max -15.0       (tree, after repair)
   worst slack min -81.9
   Total          5487436       1200314           21.87%             0 /  0 /  0
   worst slack max -144.3      (global route, before repair)
   worst slack min -81.4
   [INFO RSZ-0038] Inserted 309 buffers in 179 nets.
   final |  2 |  986 |  136 |  7 |  156 |  +0.1% |  9.862 |  0.0 |  0.0 |  2 |
   [INFO RSZ-0032] Inserted 232 hold buffers.

The worst register arrival fell from 654 ps (run r08) to 471 ps. Hold repair at the tree stage left
the SRAM data inputs of the tap store about 80 ps short at the fast corner. The tap store's SRAMs hang
on the ungated branch, which still arrives about 160 ps after the tap store's own gated registers
at FF, and the SRAM's 50 ps hold time comes on top. Plain BUFx2 cells give about 11 ps each there,
and repair gave up after 238 of them.

Fix
---

The hold repairs of the tree and global-route stages may now use the kit's HB1xp67 to HB4xp67 hold
buffers, which the general don't-use list bars with every other xp cell, and up to 40% more
buffers. Each SRAM's own leaf buffer is now a BUFx12f, because the BUFx8 took 63 ps at FF to drive
the 25 fF pin.
