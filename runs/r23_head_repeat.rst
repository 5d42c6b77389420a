Run r23: the flow after the release, through sign-off
=====================================================

Run r22 showed that the flow of commit d89686a repeats the release run (run r21) up to the routed
database, and left the ECO round, the Vt swap, the views and sign-off of that flow unrun. Run r23
takes commit 9193594 (the flow of d89686a; the commits after it change records and documents)
through ``make signoff SIGNOFF_FLAGS=--release`` on 8 threads, so that the flow after the release
is seen to end where the release ended.

How it was run
--------------

A clone of 9193594 with its own build folder, into which run r21's whole build folder was copied
first. Every stage reruns when the content of its inputs changes (its scripts and the key of the
stage before it; from the routed database on, the database itself), so ``make`` decided which
stages to run:

- synthesis and floorplan to global placement: up to date (their inputs are run r21's);
- scan stitching, placement, mirroring, the grid check, the timing reports, the clock tree, global
  and detailed routing: run again, since the scan stitch script changed (commit 1947a1a) and the
  mirroring stage is new (d89686a);
- ECO round 1 with its extraction and routing, the Vt swap, the final database, the GDS and every
  view: up to date, because the routed database that they read came out equal to run r21's.

This is not a run from an empty build folder: the stages before scan stitching and after detailed
routing were not run again here. Run r21 ran all of them from an empty folder with the same scripts,
and the stages after detailed routing take the routed database itself as their key.

Stages
------

Databases by SHA-256 (first 16 digits), each equal to run r21's:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Stage
     - Time
     - Database
   * - Scan stitching
     - 2 s
     - (run r21's stitch, scan_stitch 3624ac43, by run r22)
   * - Placement (repair and legalization)
     - 435 s
     - legalized 91c04e99
   * - Mirroring
     - 12 s
     - placed d024fee0f85d36d8
   * - Grid check
     - 88 s
     - grid.rpt, passed
   * - Clock tree
     - 751 s
     - cts 7b856539260bfdc2
   * - Global routing
     - 1,155 s
     - route_global eb5430cb0d63acc4
   * - Detailed routing
     - 5,446 s
     - routed 3b865d043b55f062 (0 violations; 35390 6110 5220 ... 5 5 0 after each pass, as run
       r21; peak 39.7 GB)
   * - ECO round 1, Vt swap, final
     - up to date
     - eco1 dce17d4ac72ce94d, final 01f59090be9bcced (run r21's)

The machine ran faster than in run r22: the placement stage took 435 s (498 to 718 s in run r22),
and detailed routing 1 h 24 min 31 s by the router's count (1 h 44 min 46 s in run r22).

During the run, a ``make final-check-clock-tree`` of a first version of the clock-tree change below,
given run r21's build folder by its absolute path, rebuilt the stages of that folder from the
macros to the clock tree in place, because the target then depended on the views' extraction and
the stage keys hold the paths of their inputs. It was stopped in global routing; the databases that
it had written were run r21's again (placed d024fee0, cts 7b856539). The dependency was taken out
before the change was committed: the check builds nothing.

Sign-off
--------

``signoff run signoff/trenchet_beq.toml -j 4 --out build/signoff/whole --release``, the
``signoff run`` of ``make signoff SIGNOFF_FLAGS=--release``, started at 11:08 and printed::

   PASS  slack        36 of 36 items passed, 614 s
   PASS  clocks       16 of 16 items passed, 1041 s
   PASS  drc          3 of 3 items passed, 2235 s
   PASS  mutants      2 of 2 items passed, 2351 s
   PASS  rtl          7 of 7 items passed, 3214 s
           note: not a full proof: 88 of 40880 compare points rest on 20000 random cycles (...)
   N/A   lock         (the lock item found no locked limits beside the clone, so nothing was compared)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS trenchet_beq: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The clone stood in a folder where the lock item finds no limits to compare, so it read N/A where run
r21 passed it (30 passed). ``signoff run signoff/trenchet_beq.toml --only lock`` from the project's
own checkout then printed ``PASS lock 2 of 2 items passed``. Every figure of the report equals run
r21's: setup +10.4 ps at SS (func) and +85.1 ps (shift), hold +18.0, +14.0 and +9.5 ps at SS, TT
and FF, port skew 22.8 ps, clock slew 37.6 ps at TT, static drop 1.06%, power 93.49 mW, wire
length 718,692 um, 0 router and 0 DRC violations. The rtl check passed, as in run r21's release
run on the same final database, with the same 88 compare points on random cycles.

Own checks
----------

``make -k final-checks`` after sign-off, with the checks of commit 9193594::

   check-floorplan: PASS 22 checks of build/final/trenchet_beq.odb
   check-scan-shift: PASS 17 chains, 13291 flops flushed
   check-reset-x: PASS no control output unknown after 4 resets, run time 75 s
   check-vt-mix: PASS SLVT 15.00% of standard cells, limit 25%
   check-idle-power: PASS idle 14.1% of full load, limit 15%
   check-clock-tree: PASS at SS, every clock pin is clocked through a propagated tree
   check-clock-tree: PASS at FF, every clock pin is clocked through a propagated tree

The idle window drew 7.043 mW of standard-cell power at TT, the figure of run r21, and the workload
on the final netlist ran with 0 mismatches against the model.

That clock-tree check timed the database on placement estimates. Commit ed30d5d gives it sign-off's
extraction of each corner (the views' SPEF) at SS, TT and FF, and makes it fail on a SPEF that
leaves a driven net without parasitics. With the checkout moved to 7e1b493, ``make
final-check-clock-tree`` on this run's final database::

   check-clock-tree: 18 unannotated and 0 partly annotated drivers, 18 nets drive nothing
   check-clock-tree: core_clk  worst setup skew 363.1 ps, uncertainty and CRPR included
   check-clock-tree: fab_clk   worst setup skew 75.7 ps, uncertainty and CRPR included
   check-clock-tree: PASS at SS, every clock pin is clocked through a propagated tree
   check-clock-tree: PASS at TT, every clock pin is clocked through a propagated tree
   check-clock-tree: PASS at FF, every clock pin is clocked through a propagated tree

and ``make check-selftest SELFTEST_ONLY=clock-tree`` passed all 11 of its cases (``selftest: PASS 11
cases``), the new two among them::

   selftest: clock-tree, real tree at SS on its extraction: PASS as expected in 74 s
   selftest: clock-tree, real tree at SS on half of its extraction: FAIL as expected in 24 s
     (... clock_half.spef leaves 48127 driven nets and 0 partly without parasitics, so it is not
     this database's extraction)

The 18 drivers without parasitics are ``INVx1`` cells whose outputs, nets named
``filter_branch.sample_copy`` (bits 2, 4, 18 and 20 of most branches, 6 and 30 of one), drive no
pin, so they have no wire. They are 18 of 95,096 cells and time nothing; which step left them
without a load was not read.

Times
-----

``make signoff SIGNOFF_FLAGS=--release`` took 3 h 22 min 31 s, from 08:56 to 12:19: 2 h 12 min
of flow stages, about 54 min of sign-off and about 17 min of own checks after it.

A dry run of ``.ci/run`` from a clone of 7e1b493 (the clock-tree change) with an empty home passed
in 979 s, after sign-off, with the clock-tree self-test running beside it for about ten of its
minutes.

No layout picture is committed with this run: its final database is run r21's, whose picture is
``runs/r21_final.png``.
