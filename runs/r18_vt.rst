Run r18, Vt swap after ECO round 1: setup at SS closed without routing
======================================================================

This run took run r18's database after ECO round 1 (``runs/r18_eco.rst``) through the Vt swap stage
that commit e215193 adds after the ECO rounds (``flow/eco_vt.tcl``), by ``make final FLOW_ECO=1``
and then ``make gds views FLOW_ECO=1``, both on 8 threads. Every stage up to and including round
1's routing was up to date, because none of its inputs had changed.

Why a Vt swap
-------------

After round 1, sign-off read one endpoint 0.8 ps short at SS (``tap_store.crc_q[13]`` to
``acquire.rls.working_re[7][1]``, 13 gates, launched 63 ps later than its capture register is
clocked). A second ECO round would have repaired it on a fresh extraction, but each round moves
cells, refills the rows and routes the whole die again in its first passes: round 1 took 4 h 31 min
over three tries, two of which stopped on DRT-1231 at pins of nets that the round had left alone,
and round 1 of run r14 showed that a routed round can also make new misses at sign-off.

In ASAP7 the RVT, LVT and SLVT cells of one size have the same outline and the same pin shapes;
the abstract of each differs only in the Vt implant shape of its obstruction (``NAND2x1`` in the
three LEF files of the kit differs in the ``FOREIGN`` name and the ``RVTN``/``SLVTN`` and
``RVTP``/``SLVTP`` layers, and nowhere else). A cell swapped for the SLVT flavour of its own size
therefore keeps every wire and every access point, nothing is routed again, and the stage times
its result on sign-off's own extraction of the same wires.

The stage
---------

The stage takes the last round's routed database through the final stage into ``prefinal_vt/``,
has sign-off extract it at SS, TT and FF (``flow/eco_parasitics``, the same as for a round), and
reads that extraction ahead of the constraints, as round 1 does. It then swaps, one cell at a time,
the slowest RVT or LVT stage on the data part of the worst path at SS that has less than 5 ps of
setup slack, and times again, until no such path is left or none of them has a cell left to swap.
Each swap on a path that then has less than 5 ps of hold at SS, TT or FF is undone. The stage fails
if the swaps add a slew or capacitance violator, and passes a clean database on unchanged.

The stage read the same figures as sign-off on the database before it::

   Corner slow before the swaps: worst setup slack -0.8 ps, worst hold slack 18.2 ps
   Corner typ before the swaps: worst setup slack 233.0 ps, worst hold slack 14.0 ps
   Corner fast before the swaps: worst setup slack 290.0 ps, worst hold slack 9.5 ps
   before the swaps: 0 slew and 0 capacitance violators
   Swapped 3 cells to SLVT in 2 s
   Undid 0 swaps for hold
   Corner slow after the swaps: worst setup slack 10.9 ps, worst hold slack 18.2 ps
   Corner typ after the swaps: worst setup slack 233.0 ps, worst hold slack 14.0 ps
   Corner fast after the swaps: worst setup slack 290.0 ps, worst hold slack 9.5 ps
   after the swaps: 0 slew and 0 capacitance violators

The three swaps (``build/flow/run/eco_vt_swaps.txt``)::

   _114361_ OAI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_SL
   _153989_ AND5x1_ASAP7_75t_R AND5x1_ASAP7_75t_SL
   _156131_ OA211x2_ASAP7_75t_R OA211x2_ASAP7_75t_SL

``_153989_`` and ``_156131_`` lie on the failing path (66.5 and 74.4 ps at SS before the swap), and
``_153989_`` on three more of the worst five paths at SS; ``_114361_`` drives a long wire (10.9 fF,
176 ps slew) on the next path. The stage ran in 241 s, and with the final stage ahead of it and
sign-off's extraction the whole step took about 25 minutes.

Sign-off
--------

The final database, GDS and views were built from the swapped database. The LEF and the three
Liberty files came out byte-identical to those in ``views/``, because no swapped cell lies on a
port path, and ``make check-views`` passed again at SS, TT and FF with the same largest difference
(+39.4 ps, scan output hold at SS). The layout picture is byte-identical to ``r18_eco.png``,
because no cell moved, so no new picture is committed.

Three whole runs judged the final database. ``make signoff SIGNOFF_FLAGS=--record`` on the
committed tree (every stage up to date) and then ``signoff run signoff/trenchet_beq.toml -j 4 --out
build/signoff/whole --record`` alone on a quiet machine, both with an empty pending list, printed::

   SIGNOFF FAIL trenchet_beq (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, levels, faults, record

With a ``tool:`` row for rtl added to ``signoff/pending``, the third run, the same command, printed::

   PASS  rtl          7 of 7 items passed, 5372 s
        note: not a full proof: 88 of 40880 compare points rest on 20000 random cycles (...)
        note: nothing fails under the pending row trenchet_beq:rtl:registers in signoff 1.6d: remove the row if its fault is mended
   SIGNOFF PASS trenchet_beq: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every timing and electrical check passed, with the same figures in all three runs:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (sign-off)
     - After ECO round 1
     - After the Vt swap
     - Limit
   * - Setup, func, SS
     - -0.8 ps on 1 endpoint
     - +10.9 ps
     - 0
   * - Setup, func, TT / FF
     - +233.0 / +290.9 ps
     - +233.0 / +290.9 ps
     - 0
   * - Setup, shift, SS
     - +85.6 ps
     - +85.6 ps
     - 0
   * - Hold, both modes, SS / TT / FF
     - +18.2 / +14.0 / +9.5 ps
     - +18.2 / +14.0 / +9.5 ps
     - 0
   * - Slew at SS
     - worst 313.5 ps (``_118826_/A1``)
     - worst 313.5 ps (``_118826_/A1``)
     - 320 ps
   * - Load at FF
     - not read
     - largest 17.2 fF (``_149327_/Y``)
     - 23.04 fF
   * - Power (sign-off's power figure)
     - not read
     - 93.5 mW
     -

In the first two runs the rtl check failed on the same registers, with 505 registers undecided::

   FAIL  rtl          5 of 6 items passed, 3024 s
        fail registers: 20 of 13333 registers' next states differ from the RTL: acquire.stokes.cross_im[17],
             acquire.stokes.cross_im[18], acquire.stokes.cross_im[19], acquire.stokes.cross_im[20],
             acquire.stokes.cross_im[21] and 15 more
        note: 12 registers of the RTL have no partner: acquire.stokes.cross_re_part[1][17],
             acquire.stokes.cross_re_part[0][17], acquire.stokes.cross_im_part[1][17],
             acquire.stokes.cross_im_part[0][17], filter_unit.filter.branch[3].filter_branch.delay_im[1][19] and 7 more
        note: 170 registers of the final netlist have no partner: acquire.rls.mac.result_tag[17], ...

The 12 RTL registers without a partner are sign-extension copies that synthesis merged into the
bit below them (the netlist has no ``cross_re_part[*][17]`` flip-flop, before or after the ECO).
The rtl check paired them and passed when it ran alone on run r18's netlist before the ECO (13,283
of 13,371 next states proved, 88 on random runs) and again on the netlist after ECO round 1
without the swap (``signoff run ... --only rtl -D final=build/flow/run/prefinal_vt``, 88 on random
runs)::

   PASS  rtl          7 of 7 items passed, 1985 s

The swap changed 3 combinational cells to the SLVT flavour of the same cell, on paths into
``acquire.rls.mac.a_im_0[0]`` and ``acquire.rls.working_re[7][1]``, and none in the Stokes or
filter cones. The flip-flops are the same 13,291 under the same names, and the equiv check proves
the final netlist equal to the synthesized one. The third run passed the same check on the same database, GDS and RTL in 5,372 s against 3,024 s.
``signoff run signoff/trenchet_beq.toml --only rtl -j 2`` alone, from a checkout of e215193 with
an empty pending list, then passed it too (88 compare points on random runs, 1,661 s). The check's
result therefore does not repeat on these inputs, and the row in ``signoff/pending``
starts with ``tool:`` and stays, because a pass with the row in place does not show that a run
without it passes. The smallest own check that covers it is the workload bench on the final
netlist inside ``make check-idle-power``, which compares every output symbol with the model (0
mismatches). The design-side remedy is to keep the flip-flops that synthesis merges apart under
their own names, so that no pairing is needed, which needs a new run from synthesis. No
``signoff run --release`` was made.

Fourth whole run, without the row
---------------------------------

In the next session the row was taken out of ``signoff/pending``, which left it empty, and
``make signoff SIGNOFF_FLAGS=--record`` ran at commit 40307fa with every stage up to date and
nothing else on the machine. It printed::

   PASS  rtl          7 of 7 items passed, 4899 s
        note: compared only with scan_en = 0
        note: not a full proof: 88 of 40880 compare points rest on 20000 random cycles (acquire.rls.mac.nibble_ii[0][14], ...)
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS trenchet_beq: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every other check read the figures of the third run, and ``runs/signoff.csv`` came out unchanged.
The tally of whole runs on these inputs is two fails and two passes, and the rtl check passed in
each of its three runs alone. The cause of the fails was not looked for inside the check. The row
was removed, because this run is the verdict that the pending list asks for. The same command then
ran ``make final-checks`` on the final database, and every own check passed:

.. code-block:: text

   check-floorplan: PASS 22 checks of build/final/trenchet_beq.odb
   check-scan-shift: PASS 17 chains, 13291 flops flushed
   check-reset-x: PASS no control output unknown after 4 resets, run time 133 s
   check-vt-mix: PASS SLVT 15.00% of standard cells, limit 25%
   check-idle-power: PASS idle 14.1% of full load, limit 15%
   check-clock-tree: PASS at SS, every clock pin is clocked through a propagated tree
   check-clock-tree: PASS at FF, every clock pin is clocked through a propagated tree

Own checks
----------

``make -k final-checks CHECKS_BUILD=build/checks_vt`` on the final database: floorplan PASS (22
checks, 55.05%, die 261.792 x 163.620 um at 1.6000:1), scan shift PASS (17 chains, 13,291 flops),
reset-x PASS (4 resets), Vt mix PASS (SLVT 14,269 cells, 15.00%), idle power PASS (14.1%, 7.043 mW
idle against 50.075 mW at full load, standard cells at TT), clock tree PASS at SS and FF (on
placement estimates). ``make report-units`` on the same database passed with 19 units and 95,096
cells.

Repeat from an empty build folder
---------------------------------

To see whether the flow repeats, ``make eco FLOW_ECO=1 FLOW_THREADS=8`` was started in a second
checkout with an empty build folder, at commit 2a45b5a, whose flow files up to round 1 equal those
of e215193 (run r19). Every stage key came out equal to run r18's, the synthesized netlist
differed only in the checkout path inside its source attributes, and every database from
``floorplan`` through ``placed``, ``cts`` and ``route_global`` was equal byte for byte, about 80
minutes after the start. Its detailed routing was paused while sign-off ran, and the kernel then ended it for memory
at 30 GB beside the third sign-off run, with its OOM score raised so that it would go first. It was
not started again, because detailed routing and round 1's routing take about 8 hours here.
