run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,std_cell_area_um2,utilization_pct,slvt_pct,note
r01,bb09c24 without Booth and setup repair,detailed placement,-1253.8,-1337435.5,-7.3,not routed,not routed,110321,14124,52.8,11.8,first placement; ideal clocks at SS
r02,69e8ef4 without the reset-to-output bound,detailed placement,-691.9,-1101338.2,-6.6,not routed,not routed,117255,14625,52.9,13.9,Booth multipliers and setup repair; ideal clocks at SS
r03,9962254 with the pin and stitch fixes of 4961335,detailed placement,-105.0,-52088.4,-7.4,not routed,not routed,126032,16027,52.7,18.6,RLS pipelined; ideal clocks at SS
r03b,9962254 with the mapper script of the next commit,detailed placement,-20.6,-377.6,-10.0,not routed,not routed,107362,14643,52.6,22.7,r03 RTL with the delay-targeted mapper script at 600 ps; ideal clocks at SS
r04,4fc5d18,stopped in setup repair,-96.2 at repair iteration 310,,,not routed,not routed,,,,,all RTL changes with the stock speed script; stopped for r05
r05,48600d3,detailed placement,-8.0,-18.6,-8.6,not routed,not routed,94880,13432,52.5,15.4,all RTL changes with the 600 ps mapper target; ideal clocks at SS
r06,5c6f38a with flow/cts.tcl of the next commit,clock tree (4 threads),-8.7,-14.2,+10.0,not routed,not routed,,,,,first clock tree on r05 with setup and hold repair against propagated clocks; 2358 hold buffers
r07,4812761 with flow/route_global.tcl of the next commit,global route (4 threads),-204.5,-9847.8,+0.4,0,not routed,,,,,global route of r06 on M2-M7; 20.7% usage
r08,f46b33f with the clock-tree stage of the next commit,clock tree (8 threads; stopped),-164.7,,-201.0,not routed,not routed,,,,,SRAMs on the register tree and scan_en buffered; the builder's delay chains left the port registers 200 ps late and hold unrepairable
r09,3da972d with the clock-tree stage of the next commit,global route (8 threads; stopped in the last incremental route),+9.9,0.0,+15.0,0,not routed,,,,,delay chains shortened (68 buffers); tree stage -15.0 setup and -81.9 hold at the tap-store SRAM inputs with plain hold buffers
r10,e82a3d1,GDS and whole sign-off (8 threads),-51.8,-764.0,-29.2,0,5 router shorts; 6870 DRC markers,99307,14809,55.9,14.4,first full pass; numbers from signoff at SS (setup) and FF (hold); HB hold buffers and shortened delay chains
r11,3c055b6,whole sign-off on the routed database before the ECO (8 threads),-86.7,-2379,-2.5,0,0 router violations; 0 DRC markers judged,,14762.5,55.8,16.3,second full pass; ECO repair reached -38.5 ps setup and +8.0 ps hold but its routing did not finish
r12,89a9d98,GDS through the ECO and whole sign-off (8 threads),-21.2,-77.5,-5.0,0,0 router violations after routing and ECO; 0 DRC markers judged,,14393.6,55.6,15.1,third pass; acquisition sample copy; arrays mapped before memory passes; ECO routed in three tries (DRT-1231 twice)
r13,ae1c041,GDS through ECO round 1 and whole sign-off (8 threads),-120.5,-565.6,-7.7,0,0 router violations after routing and ECO round 1; 0 DRC markers judged,96570,14422.0,55.4,15.3,closure pass; registered read select; every register kept; chains by clock gate; 1.6:1 die; repair at three corners; ECO round 2 repaired but not routed
r14,f6fce16,ECO round 1 again on r13's routed database and whole sign-off (8 threads),-85.4,-357.8,2.0,0,0 router violations after the ECO; 0 DRC markers judged,96590,14433.7,55.4,15.25,changed nets on placement estimates under sign-off's SPEF; hold and slew closed; views committed; round 2 stopped twice (stock and scaled wire RC)
r15,07ab48c,global route (8 threads),5.3,0.0,14.9,0,not routed,,,,,registered RLS operand selects; estimates only; tree-stage hold repair in two steps compared (1957 against 2612 buffers)
r16,8719b89,detailed route and ECO round 1 before its routing (8 threads),-36.0,-338.2,1.7,0,0 router violations after detailed routing; ECO routing cut off,,,,,registered RLS operand selects routed; before-ECO figures on sign-off extraction; 4015 hold buffers (two steps in tree stage only); DRT-1231 in ECO routing; machine stopped in the retry
r17,2ee7de3,global route; detailed route not finished at landing (8 threads),-12.7,-13.5,3.5,0,not finished,94056,,,,hold repaired by kind at tree stage and global route: 2125 hold buffers against 2860 (r15) and 4015 (r16); estimates only; unit report on the global-route database 13.3% idle
r18,34d9033,final from detailed route without the ECO (8 threads),-27.5,-32.0,-22.8,0,0 router violations,,14387,54.92,15.06,queue gate enables without push; sign-off extraction; hold misses on scan inputs and 72 slews from no ECO round; 2290 hold cells at global route; detailed routing 3 h 14 min; idle 14.1%
r18e,5eabb0c,final from ECO round 1 on the routed database of r18 (8 threads),-0.8,-0.8,9.5,0,0 router violations,,14439.8,55.05,15.00,ECO reads sign-off parasitics before the constraints; hold 10 ps on every endpoint; 0 slew violators; ECO routing 3 tries (DRT-1231 twice) in 4 h 31 min
r18v,e215193,final from the Vt swap after ECO round 1 of r18 (8 threads),10.9,0.0,9.5,0,0 router violations,,14439.8,55.05,15.00,3 cells swapped to SLVT on sign-off extraction; no routing; hold and slew unchanged; idle 14.1%; sign-off rtl failed in 2 of 4 whole runs (20 next states through merged registers); 4th whole run with pending empty SIGNOFF PASS
r19,2a45b5a (flow equal to e215193 through ECO round 1),global route from an empty build folder (8 threads),,,,,,,,,,every stage key equal to r18 and every database from floorplan through global route byte-identical; detailed routing ended by the OOM killer beside sign-off; not restarted
r20,4dde3f2 (ef8ecb5 from ECO round 1 routing),detailed route from an empty build folder; ECO round 1 running at landing (8 threads),50.9,0.0,-97.0,0,0 router violations,,,,,release run on a new machine; flow extraction figures before the ECO; databases through placement equal to a CI dry run byte for byte; detailed routing 12282 s with the same violations per pass as r18; 67 wire-to-pin meetings away from access points on 66 nets
r21,ef6497f (views of d772d2c; sign-off at d772d2c),release run from an empty build folder through ECO round 1 and the Vt swap (8 threads),10.4,0.0,9.5,0,0 router violations,95096,14276.3,55.05,15.00,every database through ECO round 1's repair equal to r20's byte for byte; detailed routing 5685 s; ECO routing 1 try (46 nets cleared) in 3755 s; signoff --release SIGNOFF PASS (30 passed) with the record item passing; idle 14.1%
r22,1947a1a and d89686a (r21's flow; d89686a mirrors in a stage of its own),placement and detailed routing repeated on run r21's inputs; two CI dry runs (8 threads),,,,,0 router violations,,,,,no new layout; the old placement stage wrote 4066fdb0 (one cell mirrored the other way) against r21's d024fee0; a clean clone of d89686a wrote r21's placed d024fee0, cts 7b856539 and route_global eb5430cb; detailed routing from r21's global route wrote r21's routed database 3b865d04 (peak 39.9 GB of live data by the allocator's statistics); CI dry runs 1202 s (1947a1a) and 873 s (d89686a)
r23,9193594 (flow of d89686a),make signoff SIGNOFF_FLAGS=--release on a copy of run r21's build folder: scan stitch to detailed routing rerun; ECO; Vt swap; final and views up to date (8 threads),10.4,0.0,9.5,0,0 router violations,95096,14276.3,55.05,15.00,placed d024fee0; cts 7b856539; route_global eb5430cb; routed 3b865d04 all equal to r21's; detailed routing 5446 s (peak 39.7 GB); signoff --release SIGNOFF PASS (29 passed; lock N/A in the clone's folder; passes from the checkout); every figure equal to r21's; rtl passed (88 random points); own checks pass; idle 14.1%
r24,d7a5623 (views and sign-off at 53c1487),filter with 20-bit tap-pair sums from an empty build folder through ECO round 1 and the Vt swap (8 threads),5.4,0.0,4.7,0,0 router violations,95293,14335,55.19,15.11,global route +3.3/+5.1 ps on estimates; detailed routing 5948 s; ECO -30.4 ps before and routing 1 try (47 nets cleared) in 3713 s (peak 37.3 GB); Vt swap 30 cells -36.0 to +5.4 ps; signoff --record SIGNOFF OPEN (28 passed; open: size 82193 synthesized against 75000); rtl passed (87 random points); own checks pass; idle 14.3%
