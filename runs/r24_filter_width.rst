Run r24: the filter's 20-bit tap-pair sums, from an empty build folder
=====================================================================

The filter kept the sum of the two tap products of a group in 19 bits. One complex product reaches
2^17 in a part, where both parts of a tap are -512 and both parts of a sample -128, so two reach
2^18 and wrapped to -2^18: the symbol came out as -512 where the model gives +511, and the slicer
error then drove LMS further toward the corner. Commit 31da31d keeps the carry-save products and
the group sums in 20 bits. The LMS gradient (at most 98,304 in a part against 18 bits) and the
stages of the RLS MAC (nibble, byte and product words against 16-bit operands, six terms of at
most 2^31 in 36 bits) hold their true extremes and were not changed. The bench's ``corner`` case
fails on the 19-bit filter on every payload symbol (symbol 0: expected ``7fc007fc00``, got
``8000080000``) and passes on the 20-bit one.

Run r24 builds that RTL. The machine was new and the build folder empty. ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran at commit d7a5623 in a clone of the project, on 8
threads, and was stopped when the views were built, so that the committed views could be updated
before sign-off compared them (Final database and views).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Stage
     - Run r24
     - Run r21
     - Result
   * - Synthesis
     - 231 s
     - 132 s
     - (netlist)
   * - Floorplan to scan stitching
     - 103 s
     - 111 s
     -
   * - Detailed placement and mirroring
     - 578 s
     - 466 s
     - setup -3.6 ps at SS on estimates (``timing_func.rpt``)
   * - Clock tree
     - 1,041 s
     - 686 s
     - 1,727 + 335 hold buffers; setup -3.1 ps, hold +5.1 ps on estimates
   * - Global route
     - 1,469 s
     - 1,106 s
     - 0 overflow; setup +3.3 ps, hold +5.1 ps on estimates
   * - Detailed route
     - 5,948 s
     - 5,685 s
     - violations after each pass 35786 6507 5504 395 31 14 8 8 0
   * - ECO round 1, extraction and repair
     - 229 + 346 + 471 s
     -
     - see below

The stages from placement on ran slower than run r21's, on a new machine of the same kind. The databases differ from run r21's, since the netlist does (placed 9fd558ce, cts
f7e6905d, route_global 2ebc7443, routed bfb22283).

ECO round 1
-----------

The round read sign-off's extraction of the routed database::

   Corner slow before the ECO: worst setup slack -30.4 ps, worst hold slack 6.4 ps
   Corner typ before the ECO: worst setup slack 190.6 ps, worst hold slack 6.3 ps
   Corner fast before the ECO: worst setup slack 284.5 ps, worst hold slack -0.2 ps
   Round 1 starts at setup -30.4 ps, hold -0.2 ps, 55 slew and 0 capacitance violators
   Corner slow after repair, new wires estimated: worst setup slack 15.3 ps, worst hold slack 14.4 ps
   Corner typ after repair, new wires estimated: worst setup slack 191.3 ps, worst hold slack 15.3 ps
   Corner fast after repair, new wires estimated: worst setup slack 284.5 ps, worst hold slack 10.0 ps

Run r21 read -27.5 ps of setup at SS before its round. Before routing, ``flow/eco_access.py``
read::

   eco_access: 48 of 311370 meetings of a wire with its pin lie away from every access point, on 47 nets

and the wires of those 47 nets came off. The round's routing ran once, on 8 threads, and ended
clean in 3,713 s (the router itself 57 minutes, peak 37.3 GB), with the violations after each pass
17358 1780 1245 128 29 2 2 0 and no DRT-1231 stop (``flow: eco1_route done in 3713 s after 1
tries``).

Vt swap
-------

The rerouted wires came out longer than the round had estimated. The Vt swap stage read sign-off's
extraction of the routed round and swapped 30 cells, without routing::

   Corner slow before the swaps: worst setup slack -36.0 ps, worst hold slack 13.3 ps
   Corner typ before the swaps: worst setup slack 191.6 ps, worst hold slack 15.5 ps
   Corner fast before the swaps: worst setup slack 284.9 ps, worst hold slack 4.7 ps
   Swapped 30 cells to SLVT in 12 s
   Undid 0 swaps for hold
   Corner slow after the swaps: worst setup slack 5.4 ps, worst hold slack 13.3 ps
   after the swaps: 0 slew and 0 capacitance violators

Run r21 read -1.3 ps before its swaps (3 cells) and +10.4 ps after them.

Final database and views
------------------------

``make`` then built the final database, the GDS, the abstract, sign-off's extraction at SS, TT and
FF, a Liberty model a corner, each in a session of its own, and the stand-alone constraints of both
modes at each corner. From the start at 19:51 to the views took 4 h 34 min. The make was stopped as
its sign-off run began, since the committed views were still run r21's (the rebuilt item had failed
on 745 entries of the TT model). Commit 53c1487 commits this run's abstract and models, the clone
was moved to it (the commits after d7a5623 change no input of any stage), and sign-off then ran
alone.

``make check-views`` passed at each corner::

   check-views: PASS at ss, every port group within 60.0 ps of the block's own timing
   check-views: PASS at tt, every port group within 60.0 ps of the block's own timing
   check-views: PASS at ff, every port group within 60.0 ps of the block's own timing

The largest differences are +38.0 ps at SS, +29.4 ps at TT and +24.0 ps at FF, all on the ``smp_``
inputs' setup (run r21: up to +39.3 ps).

Own checks
----------

``make -k final-checks`` ran on the final database beside sign-off (19 min 55 s, exit 0)::

   check-floorplan: PASS 22 checks of build/final/trenchet_beq.odb
   check-scan-shift: PASS 17 chains, 13363 flops flushed
   check-reset-x: PASS no control output unknown after 4 resets, run time 66 s
   check-vt-mix: PASS SLVT 15.11% of standard cells, limit 25%
   check-idle-power: PASS idle 14.3% of full load, limit 15%
   check-clock-tree: PASS at SS, every clock pin is clocked through a propagated tree
   check-clock-tree: PASS at TT, every clock pin is clocked through a propagated tree
   check-clock-tree: PASS at FF, every clock pin is clocked through a propagated tree

The workload on the final netlist gave 1.0 payload symbols a valid cycle and 0 mismatches against
the model, and the two windows drew 50.291 mW and 7.178 mW of standard-cell power at TT (run r21:
50.075 and 7.043 mW). The final database holds 95,293 standard cells (65.50% RVT, 19.39% LVT,
15.11% SLVT) and 13,363 scan flops, 72 more than run r21's, from the wider product and group-sum
registers of the four sub-filters. The clock-tree check found 17 unannotated drivers, each on a net
that drives nothing (run r21: 18).

Sign-off
--------

With the clone at 53c1487 and every stage up to date, ``signoff run signoff/trenchet_beq.toml -j 8
--out build/signoff/whole --record`` (the ``signoff run`` of ``make signoff
SIGNOFF_FLAGS=--record``) took 42 min and printed::

   OPEN  size         1 of 2 items passed, 57 s
           fail cells: 82193 cells (at most 75000), buffers and ties aside; 50000 planned [open: ...]
   PASS  slack        36 of 36 items passed, 420 s
   PASS  gatesim      24 of 24 items passed, 935 s
   PASS  mutants      2 of 2 items passed, 1469 s
   PASS  rtl          7 of 7 items passed, 2495 s
           note: not a full proof: 87 of 41072 compare points rest on 20000 random cycles (...)
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN trenchet_beq (not signed off): 28 passed; open: size; not applicable: frozen, antenna, levels, faults, record

The size item counted 82,193 synthesized cells, buffers and ties aside, against 75,000, and
``signoff/pending`` lists that miss, so it stands as open. Every other check passed. The record item wrote the run's 20 main figures to ``runs/signoff.csv`` (synthesized cells 87,667 in all, cell area 14,335 um2, power 93.78 mW, wire length 719,950 um) and compared nothing, since ``--record`` asks it to write.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run r24
     - Run r21
     - Limit
   * - Setup at SS, func
     - +5.4 ps
     - +10.4 ps
     - 0
   * - Hold at SS, TT and FF
     - +13.3, +15.5, +4.7 ps
     - +18.0, +14.0, +9.5 ps
     - 0
   * - Setup at SS, shift
     - +32.7 ps
     - +85.1 ps
     - 0
   * - Worst slew at SS, largest load at FF
     - 314.6 ps, 14.1 fF
     - 307.8 ps, 17.1 fF
     - 320 ps, 23.04 fF
   * - Static drop
     - 1.06% (7.4 mV)
     - 1.06% (7.4 mV)
     - 2%
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 26, 14
   * - Utilization, die
     - 55.19%, 42,834 um2
     - 55.05%, 42,834 um2
     - 54%, die at most 43,530 um2

The four surviving mutants are those of run r21. Survivor 3 drops the reset term from the delay-line
read gate; with that term removed alone, all 12 bench runs passed at 30 seeds each, because valid
steps flush the gate's five registers before the payload reads them. The new runs from random
register states catch the same change in the filter and acquisition gates, which the draw does not
hold.

Picture
-------

``runs/r24_final.png`` is ``make picture`` of the final database: registers coloured by the unit
in their names as the legend gives, logic grey, fill and taps left out, macros dark grey.

What was not done
-----------------

The run was made once, so whether this flow repeats itself from an empty build folder was not seen.
The integration guide's sign-off path table and the per-unit figures of the Vt and idle-power note
were not rebuilt for this database and stay those of run r18 after the Vt swap.
