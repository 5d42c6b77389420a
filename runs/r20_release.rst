Run r20: the release run from an empty build folder, first part
===============================================================

Release 1.0 needs one whole run from an empty build folder at the release commit. Run r20 is that
run. It was started at commit 4dde3f2 in a second checkout whose build folder was empty, by
``make eco FLOW_ECO=1`` on 8 threads (``FLOW_THREADS`` at its default). The machine was new: no
build folder of an earlier run was on it. The flow files of 4dde3f2 equal those of e215193, the
commit whose flow made the signed-off database of run r18 (``runs/r18_vt.rst``), apart from
``flow/flow.mk``'s picture target and ``flow/eco_route``'s resume (7a0909d), so every stage key up
to ECO round 1's routing is the one that run r18 had, and round 1's routing key differs only by
that script.

The run does not fit one working session: synthesis to the routed database took 4 h 42 min here, and
round 1's routing took 4 h 31 min in three tries in run r18. This record gives the part that ended
in the first session. The rest (round 1's routing, the Vt swap, the final database, GDS and views,
then ``signoff run --release``) continues from the same build folder.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 44

   * - Stage
     - Time
     - Database (SHA-256, first 16)
     - Result
   * - Synthesis
     - 247 s
     - (netlist)
     - 87,815 cells, as in run r18
   * - Floorplan to scan stitching
     - 287 s
     - scan_stitch 3624ac439f388736
     - floorplan c3267bfc9e1e9f7d, macros 6eb85a5b4f39dbf3, pins b1414fe3d5d674dd, pdn
       26807fee726c24fe, taps 0d6d814622956804, scan_swap bb2058110585eaff, place_global
       351b12b84e4b87fc
   * - Detailed placement
     - 861 s
     - placed d024fee0f85d36d8
     -
   * - Clock tree
     - 1,342 s
     - cts 7b856539260bfdc2
     -
   * - Global route
     - 1,885 s
     - route_global eb5430cb0d63acc4
     - setup -117.7 to +8.1 ps, hold -20.7 to +5.0 ps (estimates), as in run r18
   * - Detailed route
     - 12,282 s
     - routed 3b865d043b55f062
     - 0 violations (after each pass 35390 6110 5220 210 17 5 5 0), setup +50.9 ps on the flow's
       own extraction, as in run r18

A CI dry run (``make ci-rtl`` and ``make ci-flow`` from a clone of the same commit in a third
folder, with an empty home) built every database from floorplan to ``placed`` equal to these byte for byte,
and passed in 2,022 s beside this run.

Detailed routing
----------------

Detailed routing took 12,282 s (3 h 25 min) against 11,634 s in run r18, with the same violations
after each pass, so the routing repeats and only its pace differs between machines. Its own log
gives each pass (elapsed time, and the router's memory at the end of the pass)::

   pin access                     7 min    3.2 GB
   track assignment               1 min    5.3 GB
   pass 1   35390 violations     51 min   35.1 GB (peak 36.6 GB)
   pass 2    6110 violations     60 min   37.1 GB (peak 39.7 GB)
   pass 3    5220 violations     42 min   36.4 GB
   pass 4     210 violations     22 min   36.4 GB
   passes 5 to 8 (17 5 5 0)      17 min   36.1 GB

The process's resident size, read once a minute, went from 3.3 GB at the start to 29.0 GB after 20
minutes and peaked at 40.6 GB in the second pass. The memory grows during the first pass and is
not given back in the later passes, which route far less. Whether it is held by the routed shapes or by the allocator after the workers free it was
not measured. A second run as large cannot go beside it on this machine of 47 GB.

Access points and DRT-1231
--------------------------

Run r18's ECO routing stopped twice with DRT-1231, on ``tap_store.memory.macro_high/rd_out[30]``
and on ``filter_unit.filter.branch[0].filter_branch.sample_copy[25]$_DFF_P_/SI``, pins of nets
that the round had not touched. The router's source (``FlexDRWorker::initNet_term_helper`` and
``initNets_searchRepair``) gives the condition: in every pass after the first, and in an ECO's first pass
for every net that keeps its wires, a routing region finds a net's pins from the ends and vias of
the net's wires that lie in it, and gives each pin only those of its access points that lie in the
region. Where a wire meets a pin away from all of the pin's access points, a region can hold the
meeting and none of the access points, and the router stops. Which regions do so depends on each
pass's offsets, which is why the stops fell in different passes.

``flow/eco_access.py`` reads every place where a wire end or via meets a pin of its own net and
compares it with the access points that the router stored for that master pin (all access indices,
relative to the lower left corner of the instance's box). On this run's routed database::

   eco_access: 67 of 339065 meetings of a wire with its pin lie away from every access point, on 66 nets
   eco_access: filter_unit.filter.branch\[0\].filter_branch.sample_copy\[25\]$_DFF_P_/SI on M2 at (224580, 45477), net _008412_
   eco_access: tap_store.memory.macro_high/rd_out[30] on M4 at (135660, 115596), net config_regs.window_data\[286\]

Both pins on which run r18 stopped are among the 67; 51 of them are scan-enable, scan-input and
data pins of flip-flops (21, 22 and 8) and 16 are pins of the macros. A fresh ``pin_access``
session on the same database (13 min on 4 threads) stored access points that give the same 67, so
the meetings come from the routed wires and not from access points that change between sessions.
On the small design of the flow's own examples (``gcd``), all 1,173 meetings lie at access points. Commit ef8ecb5 takes the wires off these nets
before an ECO round is routed, so that they are routed from their guides and meet their pins at
access points, and keeps the retry as a guard. The step fails where the database stores no access
points or no wire meets a pin (seen on the placed and on the globally routed database of ``gcd``),
and the route script fails on a listed net that the database does not hold.

ECO round 1
-----------

The round read sign-off's extraction of the routed database (484 s) and repaired in 659 s with the
same figures as run r18's round 1 (``runs/r18_eco.rst``), cell for cell (492 cells and 997 fill
cells new or changed)::

   Round 1 starts at setup -27.5 ps, hold -27.7 ps, 72 slew and 0 capacitance violators
   Corner slow after repair, new wires estimated: worst setup slack 15.4 ps, worst hold slack 18.4 ps
   Corner typ after repair, new wires estimated: worst setup slack 228.0 ps, worst hold slack 14.2 ps
   Corner fast after repair, new wires estimated: worst setup slack 285.1 ps, worst hold slack 10.0 ps

Its routing then read the round's database before the first try::

   eco_access: 46 of 313403 meetings of a wire with its pin lie away from every access point, on 46 nets

with both of run r18's stop pins among the 46, and took the wires off those nets. Its first try started at 21:53 on 8 threads and
had passed 40% of its first pass without a stop 30 minutes later, at the landing time (run r18's
first try stopped at 70%, its second in the third pass). Whether the round routes in one try is
therefore not known yet, and no layout picture of this run exists yet: it comes with the final
database.

Next
----

The build folder holds every stage through round 1's repair (``eco1_placed.odb``, SHA-256
24decc857190275f). Round 1's routing was in its first try, which no state line records as stopped,
so ``make eco FLOW_ECO=1`` in the same checkout starts that try again, then ``make signoff`` builds the Vt swap, final database, GDS and views
and runs sign-off; the release run is ``signoff run signoff/trenchet_beq.toml --release`` on that
database. The checkout was moved from 4dde3f2 to ef8ecb5 before round 1's routing, whose stage key
is the only one that the move changed. Round 1's routing now routes other wires than run r18's, so
the release run's figures may differ from those of ``runs/signoff.csv``, which the record item
compares within 2%.
