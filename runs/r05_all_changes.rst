Run r05: every RTL change with the mapper target
================================================

Run r05 placed commit 48600d3: the RTL of commit 4fc5d18 (filter products and LMS gradients in sum
and carry form, the step shift in the second gradient register, counters and descriptor sums in
bytes, the RLS pipeline of r03) with the delay-targeted mapper of run r03b.

.. image:: r05_placed.png
   :width: 640

Run r04 had taken the same RTL with the stock speed script. It started setup repair at -534 ps and
was stopped at iteration 310, at -96 ps, once r03b had shown the mapper target to be the larger
gain.

Results
-------

::

   Synthesized cells 12169.2 um2 with 13237 flops, scan adds 965.0 um2
   Core 254.934 x 159.300 um (40611 um2), utilization 0.537
   [INFO RSZ-0038] Inserted 635 buffers in 286 nets.
   [INFO RSZ-0051] Resized 407 instances: 88 up, 0 up match, 0 down, 319 VT
   Mode func at the slow corner
   worst slack max -8.0
   tns max -18.6
   worst slack min -8.6
   Cells 94880 (LVT 20931, RVT 60229, SLVT 13720 = 14.5%)
   Utilization 52.5% (21323 of 40611 um2, macros included)
   Mode shift at the slow corner
   worst slack max 68.6
   check-vt-mix: PASS SLVT 15.37% of standard cells, limit 25%
   check-floorplan: PASS 22 checks of build/flow/run/placed.odb
   check-scan-shift: flops shifted 13237 of 13237, longest chain 807, run time 120 s
   check-scan-shift: PASS 17 chains, 13237 flops flushed

Synthesis gave 88,522 cells. Setup repair ended at +0.05 ps, and legalization then cost 8 ps on
eight endpoints: five in the RLS (-8.0 ps), two in the Stokes estimator and one in the filter. The
fabric clock meets with 410 ps to spare. The hold figure comes from ideal clocks before the tree
and is repaired there.

The SRAM paths meet with the macro arcs derated by 1.5, which makes these figures estimates: the
training memory's address by 42 ps, the delay line's chip enables by 108 to 149 ps, and every read
by more than 360 ps.

Diagnosis
---------

The worst slack is within 1% of the period, inside the trial target of 5% (-44 ps). The RTL
changes removed the last long carry chains, so the mapper target could size the whole design
down: 15% fewer cells than r03b and a core of 254.9 x 159.3 um. What remains is legalization's
displacement after repair, which the tree and a repair after it are expected to absorb.
