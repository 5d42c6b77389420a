Run r21: the release run
========================

Release 1.0 needs one whole run from an empty build folder at the release commit. Run r21 is that
run. The machine was new, and its build folder was empty. The run was started at commit a8fb5bc by
``make signoff`` and restarted twice at a stage boundary, each time with the checkout moved to the
next commit:

- at cd1f904, during scan stitching, so that detailed routing would take its own thread count
  (``FLOW_ROUTE_THREADS``, 12);
- at ef6497f, 7 minutes into detailed routing on 12 threads, with ``FLOW_ROUTE_THREADS`` back at 8
  (Memory of detailed routing, below), and from there by ``make views``, since the committed views
  must equal the ones that this run builds before sign-off compares them.

The thread count is part of every stage key, and ``flow/flow.mk``, the only flow file that these
commits change, is no stage's input, so every stage of the run has the key that the release commit
gives it. Every flow stage ran on 8 threads.

Stages
------

This machine ran each stage in about half the time of run r20's machine. Every database that both
runs wrote is equal byte for byte (SHA-256, first 16 digits).

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Stage
     - Run r21
     - Run r20
     - Database
   * - Synthesis
     - 132 s
     - 247 s
     - (netlist)
   * - Floorplan to scan stitching
     - 111 s
     - 287 s
     - scan_stitch 3624ac439f388736, equal
   * - Detailed placement
     - 466 s
     - 861 s
     - placed d024fee0f85d36d8, equal
   * - Clock tree
     - 686 s
     - 1,342 s
     - cts 7b856539260bfdc2, equal
   * - Global route
     - 1,106 s
     - 1,885 s
     - route_global eb5430cb0d63acc4, equal
   * - Detailed route
     - 5,685 s
     - 12,282 s
     - routed 3b865d043b55f062, equal; violations after each pass 35390 6110 5220 210 17 5 5
       0 in both

Memory of detailed routing
--------------------------

A sampler read ``/proc/PID/smaps`` of the router once a minute and summed the resident memory by
mapping: the main heap, the 64 MB heaps that the C library's allocator gives each thread (per-thread
arenas), and other anonymous mappings. On 8 threads::

   time      resident  main heap  thread heaps (count)  other
   23:47:12  11.8 GB   3.9 GB      5.6 GB  (94)         2.3 GB    first pass starts
   23:49:13  30.5 GB   5.5 GB     22.7 GB (435)         2.3 GB
   23:50:13  27.2 GB   6.2 GB     18.9 GB (307)         2.1 GB
   00:01:17  34.2 GB   7.1 GB     24.2 GB (391)         2.8 GB    first pass at 80%
   00:25:28  37.9 GB   7.2 GB     27.4 GB (442)         3.2 GB    second pass

The router's own figure peaked at 39.9 GB in the second pass, as in run r20 (39.7 GB). About three
quarters of the memory lies in the per-thread heaps, that is, it was allocated by the routing
workers and kept after them. A first try on 12 threads (stopped 7 minutes in, at 30% of the first
pass, because its memory rose faster than on 8 threads) held 27.8 GB there, 20.2 GB of it in
per-thread heaps, against 27.7 GB on 8 threads at 30%. The memory therefore follows how much of
the die has been routed, not the thread count, which points at routed objects held by the router
rather than at each thread's working memory. Whether the per-thread heaps hold live objects or
freed space that the allocator keeps was not read: that needs the allocator's own statistics from
inside the process. The try on 12 threads was not run further, so whether its result equals the
result on 8 threads is not known.

ECO round 1
-----------

The round read sign-off's extraction of the routed database (prefinal 237 s, extraction 332 s) and
repaired in 469 s, with the figures of run r18's round 1 and run r20's, and wrote the same database
(``eco1_placed`` 24decc857190275f, equal to run r20's)::

   Round 1 starts at setup -27.5 ps, hold -27.7 ps, 72 slew and 0 capacitance violators
   Corner slow after repair, new wires estimated: worst setup slack 15.4 ps, worst hold slack 18.4 ps
   Corner typ after repair, new wires estimated: worst setup slack 228.0 ps, worst hold slack 14.2 ps
   Corner fast after repair, new wires estimated: worst setup slack 285.1 ps, worst hold slack 10.0 ps

Before routing, ``flow/eco_access.py`` read the round's database::

   eco_access: 46 of 313403 meetings of a wire with its pin lie away from every access point, on 46 nets

and the wires of those 46 nets came off, both pins on which run r18's routing of this round had
stopped with DRT-1231 among them.

The round's routing then ran once, on 8 threads, and ended clean in 3,755 s (the router itself 58
minutes, peak 37.5 GB), with the violations after each pass 15599 1565 1021 50 7 6 6 0 and no
DRT-1231 stop, so the retry, which stays as a guard, did not fire (``flow: eco1_route done in 3755 s
after 1 tries``). Run r18's routing of the same round needed three tries and 4 h 31 min, stopping
twice with DRT-1231 on pins among the 46. The routed round is ``eco1`` dce17d4ac72ce94d; run r18's
differs, since its wires on those nets stayed.

Vt swap
-------

The Vt swap stage read sign-off's extraction of the routed round (prefinal 251 s, extraction 349 s)
and swapped 3 cells in 166 s, as in run r18, without routing::

   Corner slow before the swaps: worst setup slack -1.3 ps, worst hold slack 18.0 ps
   Corner typ before the swaps: worst setup slack 232.7 ps, worst hold slack 14.0 ps
   Corner fast before the swaps: worst setup slack 289.9 ps, worst hold slack 9.5 ps
   Swapped 3 cells to SLVT in 1 s
   Undid 0 swaps for hold
   Corner slow after the swaps: worst setup slack 10.4 ps, worst hold slack 18.0 ps
   after the swaps: 0 slew and 0 capacitance violators

Run r18 read -0.8 ps before its swaps and +10.9 ps after them.

Final database, GDS and views
-----------------------------

``make views`` then built the final database (fill and netlists), the GDS (19 s), the abstract,
sign-off's extraction of the final database at SS, TT and FF, a Liberty model a corner, each in a
session of its own (80 s, 85 s and 85 s), and the stand-alone constraints of both modes at each
corner. The whole ``make`` from the restart at ef6497f took 3 h 29 min (``make views``, exit 0).

The LEF equals the committed one of run r18. The three Liberty models differ from run r18's by
about half a picosecond on the clock arcs (the ``core_clk`` insertion delay at SS is 396.8 ps
against 397.1 ps) and by small amounts on the port arcs, since round 1's wires differ. Commit
d772d2c commits them, so that sign-off's ``rebuilt`` item compares this run's views with
themselves, and the checkout was moved to it before sign-off. It changes nothing but ``views/``.

``make check-views`` passed at each corner, and its self-test for views passed its 5 cases, among
them the slow corner's views read with the fast corner's model, which fails as it must (+115.6 ps on
the ``smp_`` inputs' hold)::

   check-views: PASS at ss, every port group within 60.0 ps of the block's own timing
   check-views: PASS at tt, every port group within 60.0 ps of the block's own timing
   check-views: PASS at ff, every port group within 60.0 ps of the block's own timing

The largest differences are +39.3 ps at SS (``scan_`` outputs, hold), +29.9 ps at TT (the same)
and +22.7 ps at FF (``smp_`` inputs, setup), where run r18's views read up to 39.4 ps.

Own checks
----------

``make -k final-checks`` ran on the final database beside the views (16 min 40 s, exit 0)::

   check-floorplan: PASS 22 checks of build/final/trenchet_beq.odb
   check-scan-shift: PASS 17 chains, 13291 flops flushed
   check-reset-x: PASS no control output unknown after 4 resets, run time 86 s
   check-vt-mix: PASS SLVT 15.00% of standard cells, limit 25%
   check-idle-power: PASS idle 14.1% of full load, limit 15%
   check-clock-tree: PASS at SS, every clock pin is clocked through a propagated tree
   check-clock-tree: PASS at FF, every clock pin is clocked through a propagated tree

The workload on the final netlist gave 1.0 payload symbols a valid cycle and 0 mismatches against
the model, and the two windows drew 50.075 mW and 7.043 mW of standard-cell power at TT, the
figures of run r18 after the Vt swap.

Sign-off
--------

With the checkout at d772d2c and every stage up to date, sign-off's release run,
``signoff run signoff/trenchet_beq.toml -j 4 --out build/signoff/whole --release`` (the
``signoff run`` of ``make signoff SIGNOFF_FLAGS=--release``), took 55 min and printed::

   PASS  rtl          7 of 7 items passed, 3287 s
           note: not a full proof: 88 of 40880 compare points rest on 20000 random cycles (...)
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS trenchet_beq: 30 passed; not applicable: frozen, antenna, levels, faults

The record item compared the figures with ``runs/signoff.csv`` (run r18 after the Vt swap) and
passed; the file was not rewritten. Sign-off's figures against run r18 after the Vt swap:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run r21
     - Run r18 after the Vt swap
     - Limit
   * - Setup at SS, func
     - +10.4 ps
     - +10.9 ps
     - 0
   * - Hold at SS, TT and FF
     - +18.0, +14.0, +9.5 ps
     - +18.2, +14.0, +9.5 ps
     - 0
   * - Setup at SS, shift
     - +85.1 ps
     - +85.6 ps
     - 0
   * - Worst slew at SS, largest load at FF
     - 307.8 ps, 17.1 fF
     - 313.5 ps, 17.2 fF
     - 320 ps, 23.04 fF
   * - Static drop
     - 1.06% (7.4 mV)
     - pass
     - 2%
   * - Power (workload, sign-off's)
     - 93.49 mW
     - 93.49 mW
     -
   * - Utilization, cell area, die
     - 55.05%, 14,276 um2, 42,834 um2
     - 55.05%, 14,276 um2, 42,834 um2
     - 54%, die at most 43,530 um2
   * - Wire length, router violations
     - 718,692 um, 0
     - 718,673 um, 0
     -

The worst setup path at SS, from ``timing/func/SS/setup.rpt``, ends at the same margin that the Vt
swap stage read on its own timing of sign-off's extraction (+10.4 ps). No own check was changed
for this run, and no check was skipped or waived.

Picture
-------

``runs/r21_final.png`` is ``make picture`` of the final database: registers coloured by the unit
in their names as the legend gives, logic grey, fill and taps left out, macros dark grey.

Times
-----

From the first start at 22:51 to the views took 4 h 20 min on this machine, 7 minutes of it lost
to the stopped try on 12 threads; sign-off took 55 min beside ``make -k final-checks`` (16 min
40 s), and ``make report-units`` took 19 min. The whole release therefore fits one working session
on this machine, which it did not on run r20's.
