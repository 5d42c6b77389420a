Run r14: ECO estimates on sign-off's parasitics
================================================

Run r14 reused run r13's routed database (build folder ``build/flow/run6``, stages up to detailed
routing unchanged) and ran the timing ECO again with the changed nets estimated from their placement
under sign-off's parasitics (commit a505024). The final database was built from the first round
(``FLOW_ECO=1``, 8 threads). Its whole sign-off run printed::

   SIGNOFF OPEN trenchet_beq (not signed off): 28 passed; open: slack; not applicable: frozen,
   antenna, levels, faults, record

Hold, slew, the clock items and the views now pass. One setup miss at SS stays open.

.. image:: r14_final.png
   :width: 800

The picture colours each cell by the unit that ``make report-units`` traced it to (the unit of the
registers or macros that its output reaches first), so logic no longer shows as other. Clock-tree
cells, the unit gates and the cells that reach only ports (382 in all) stay grey.

The ECO's view of the wires it changes
--------------------------------------

In run r13 the rounds read sign-off's SPEF and gave the resizer no parasitics source, so every net
that a repair changed was timed on wire load models, which on this platform means no wire at all::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

A round therefore read +5.7 ps where sign-off then read -120.5 ps. In run r14 the round estimates
every net by placement first and reads sign-off's SPEF over it just before the repairs, so that
unchanged nets keep their extracted wires and each changed net is estimated from its placement.
Estimated at the start of the round, ahead of the reports and the filler removal, the first repair
stopped with EST-0104 (inconsistent parasitics state), so the estimate comes after them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Round 1, on run r13's routed database
     - Setup at SS
     - Hold at FF
     - Slew violators
   * - Before (sign-off's extraction)
     - -83.0 ps
     - -6.9 ps
     - 89
   * - After repair, round's own estimate
     - +15.1 ps
     - +8.1 ps
     -
   * - After routing, sign-off's extraction
     - -85.4 ps
     - +2.0 ps
     - 0

The round resized 47 cells, inserted 155 buffers for slew and setup and 14 hold buffers, and sized
up the two leaf drivers of the LMS accumulator banks (BUFx8 to BUFx10). It touched 415 nets and
routed 1,870 again, with the nets of 784 cells beside the changes. Routing ran in one try in
59 minutes (violations after each pass 12463 1338 878 29 3 3 6 0, peak 37.9 GB), and the retry guard
did not fire.

Hold and slew closed in this round. Setup did not, and the worst path is the one that run r13
ended on, from ``acquire.rls.op_issue[33]`` through the operation-kind decode to the MAC operand
register ``acquire.rls.mac.a_im_0[9]``. Sign-off's path at SS, after the round::

   7    5.9   82.7   93.9  539.5 ^ acquire.rls.op_issue[33]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   4    4.0   51.9   31.8  571.3 v _084964_/Y (INVx1_ASAP7_75t_SL)
   2    7.7   68.5   62.6  633.9 v _110337_/Y (OR3x1_ASAP7_75t_SL)
  10   45.6  130.9   62.6  696.4 v _110338_/Y (BUFx3_ASAP7_75t_SL)
   5    9.8   39.4  118.2  814.7 v _110367_/Y (BUFx3_ASAP7_75t_SL)
   6   37.6   16.3   46.6  861.2 v wire7030/Y (BUFx16f_ASAP7_75t_R)
  10   34.5   88.6  173.3 1034.6 v _110379_/Y (BUFx4f_ASAP7_75t_SL)
   1    6.7   48.8  117.8 1152.3 v _111373_/Y (AO21x2_ASAP7_75t_R)
   1   25.0   25.8   44.0 1196.3 v wire445/Y (BUFx12f_ASAP7_75t_R)
   1   14.6   28.4   97.2 1293.5 v wire444/Y (BUFx12f_ASAP7_75t_R)
   1    3.9   69.6   60.8 1354.3 ^ _111394_/Y (NAND2x1_ASAP7_75t_R)
                            -85.4   slack (VIOLATED)

The decode fans out through buffer trees to the operand selects spread across the RLS, and its
routed wires are much slower than their placement estimate. Timed on the estimate alone, the same
database reads +45.8 ps on this path, where the BUFx4f stage takes 83 ps against 173 ps on
sign-off's extraction for nearly the same load (30.5 against 34.5 fF). A repair that resizes a cell
on the path has its nets estimated again, so each such move looks far better to the round than it
is. The round changed the path by one Vt swap (the OR3) and the BUFx16f, and it moved from -83.0 to
-85.4 ps.

A second round with twice the platform's wire resistance and 15% more capacitance for the changed
nets was tried on the routed result of round 1 and stopped during its setup repair. Every net that
a move touched then read slower than its extraction, and the round's worst slack went from -85.4 to
-105.4 ps with a total of -58,299 ps over its endpoints, so no single scale serves both the nets
that are far slower than estimated and those that are not. A second round on the stock figures was
stopped as well, because round 1 had shown that its estimate cannot see this path.

Useful skew cannot take it either. The six failing MAC operand registers feed the nibble products
of the MAC with 21 to 28 ps of setup slack at SS (``a_re_0[12]`` 21.3 ps, ``a_im_0[9]`` 25.4 ps), so a
later clock at those registers could give the path at most about 20 ps of the 85 ps it lacks. Their
hold slack at FF is 39 to 53 ps.

The miss therefore stays in ``signoff/pending`` with its figure and cause. The change at its cause
is in the RTL: the operand selects are decoded from the operation one stage earlier and held in
registers, so that the issue cycle has only the AND-OR of the operands (commit 07ab48c).
It has passed the bench and the mutants, and no layout run has been made with it yet.

Attempts on setup at SS
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Attempt
     - Result at SS
   * - r12
     - third full pass, ECO on the flow's own extraction
     - -21.2 ps, configuration read select (closed in r13 by a registered select)
   * - r13
     - closure pass, ECO on sign-off's SPEF with changed nets on wire load models
     - -120.5 ps, operation-kind decode, behind a buffer that the ECO misjudged
   * - r14
     - ECO with changed nets on placement estimates
     - -85.4 ps, operation-kind decode, the path as routed before the ECO

Whole sign-off
--------------

``make signoff FLOW_BUILD=build/flow/run6 FLOW_ECO=1 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` built
the views and ran every check. Sign-off's figures:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - Run r13
     - Run r14
   * - Setup at SS
     - -120.5 ps (6 endpoints)
     - -85.4 ps (7 endpoints, -357.8 ps in all)
   * - Hold at FF, func and shift
     - -7.7 ps
     - +2.0 ps
   * - Slew over 320 ps
     - 6 pins
     - none
   * - Port skew, clock slew
     - pass
     - pass (port registers within 22.7 ps, clock slew 55.5 ps)
   * - Committed views equal to ``make views``
     - no entry
     - pass (LEF and three Liberty files)
   * - Power, sustained workload
     - 93.2 mW
     - 93.2 mW
   * - Placed cells, cell area
     - 96,570, 14,422 um2
     - 96,590, 14,434 um2

The worst path of each corner in the functional mode::

   SS setup  -85.4 ps  acquire.rls.op_issue[33] to acquire.rls.mac.a_im_0[9]
   TT setup +116.4 ps  the same path
   FF setup +236.4 ps  the same path
   SS hold   +11.7 ps  acquire.rotation.dividers[1].divider.quotient[0] to tap_store.code_q[12]
   TT hold   +11.2 ps  the same path
   FF hold    +2.0 ps  input_stage.sample[63] to the delay-line SRAM delay_line.g_bank[0].memory.macro

The mutants check caught 90% of all and of the control mutants, with the survivors that run r13
argued (``stokes`` power_x[22], a counter carry in ``config_regs``, the ``tap_store`` warm_slot_q
condition). The rtl check paired every register.

Views
-----

``make views`` ran on a routed database for the first time. ``make check-views`` passed at every
corner, with the views reading up to 36.4 ps more slack than the block's own port timing (scan
inputs, setup at SS). The abstract now opens with a comment that names its generator.

Not done
--------

* The hold buffers of the tree stage (4,470 in the database) were not reduced. Run r13 found that
  most of them serve scan hops that miss only the stage's 15 ps margin. Repairing functional paths
  first and scan paths with a smaller margin needs a run from the tree stage.
* No layout run has been made with the registered operand selects.
* The project's own checks on this database are in the run table's row.
