Run r12: third pass
===================

Run r12 rebuilt trenchet_beq from synthesis with the changes that run r11's misses called for, and
went through every stage, the timing ECO and its routing, to GDS and the whole sign-off run. It ran
from the committed scripts on 8 threads in a build folder of its own (``FLOW_BUILD=build/flow/run4``).

Changes against run r11
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Cause in run r11
   * - The acquisition reads its own copy of the sample port, loaded while its window is open
     - the AND of the shared sample register with the window lay on the Stokes product paths (-86.7 ps at SS)
   * - Register arrays mapped to flops ahead of synthesis's memory passes
     - about 1,100 registers without a partner in the rtl check, from arrays joined into one wide word
   * - The ECO legalizes only new and resized cells, and routes in a stage of its own that clears the cells of a pin without access and tries again
     - DRT-1231 on ``tap_store.check_q[13]/SE``, then 21,183 cleared nets that did not route in time
   * - M7 straps at 1.5 um and M8 at 3.2 um over the RLS register files
     - 2.12% VDD drop at ``acquire.rls.matrices[0]``
   * - A chain ends on a flop without a clock gate where one lies near the end of its order
     - a pending-queue register ending chain 5 was clocked 59.7 ps ahead of the port registers' mean

Placement, clock tree and global route
--------------------------------------

Synthesis gave 86,951 cells. Placement ended at 0.0 ps with ideal clocks. The tree stage removed 68
delay buffers and tapped each SRAM clock from the register tree as in run r11, and its repair took
hold from -122.0 ps to +15.0 ps with 5,170 hold buffers, against 648 in run r11 for a similar
number of failing endpoints (5,498 against 5,833). The cause of that difference was not read.
Global routing had no overflow, and the Stokes paths no longer lead::

   Total          5383479       1123305           20.87%             0 /  0 /  0
   worst slack max -72.6       (before repair)
   worst slack max 8.1         (after repair)
   worst slack min 13.8

Detailed routing took 74 minutes on 8 threads and 37.6 GB at its peak, and ended clean::

   violations after each pass: 23515 4582 3991 108 8 4 4 0
   Total wire length = 656472 um.
   [INFO ANT-0002] Found 0 net violations.

Timing ECO
----------

Sign-off's extraction of the routed database read -42.2 ps setup (-325.1 ps in all) and +3.3 ps
hold, with ``parser.header_q`` and ``acquire.rls.op_issue`` at the top. The repair, with the
untouched cells held, read::

   [INFO RSZ-0038] Inserted 216 buffers in 145 nets.      (slew, 10% margin)
   [INFO RSZ-0032] Inserted 6 hold buffers.
   worst slack max 5.1
   worst slack min 8.0
   held 96029 cells for legalization
   max displacement            5.0 u
   ECO touched 505 nets

Its routing needed three tries. The first two stopped with DRT-1231 on scan pins of nets that the ECO
had not touched, each of which had all its wires in the database::

   [ERROR DRT-1231] Pin filter_unit.filter.branch\[0\].filter_branch.sum_re\[13\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin config_regs.g_window\[10\].word_q\[20\]$_SDFF_PP0_/SI does not have access point

With the wires of those two cells taken off (10 nets), the third try ended clean after 42 minutes::

   violations after each pass: 4268 635 477 12 0

The three tries took 96 minutes together, on 8 threads and about 35 GB.

Sign-off
--------

``make signoff FLOW_BUILD=build/flow/run4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` found every stage
up to date and ran the whole sign-off on the ECO's database in 26 minutes. It passed 23 checks,
drc, lvs, routing, crossings, equiv, gatesim, mutants, coverage and power among them, read OPEN on
rtl, and ended SIGNOFF FAIL on these items::

   fail setup/func/SS: -0.021246 ns, parser.header_q[1]$_DFFE_PP_/QN to config_regs.read_data[0]$_DFF_P_/D;
        7 of 27096 endpoints miss, by 0.07745 ns in all
   fail hold/func/TT: -0.001545 ns, filter_unit.lms.accumulator_bank[1].bank[67]$_DFF_P_/QN to
        filter_unit.lms.shadow[175]$_DFF_P_/SI
   fail hold/func/FF: -0.004989 ns, the same path (and both in shift mode)
   fail port_skew/func/SS/core_clk: 0.065226 ns (at most 0.0444), filter_unit.lms.taps[33]$_SDFF_PN1_/CLK
        at 0.5046, mean 0.4393
   fail port_skew/func/TT/core_clk: 0.049332 ns
   fail slew/func/TT: 96.539 ps (at most 60), tap_store.memory_ce_q$_SDFF_PP0_/CLK; 2 of 12964 pins over
   fail pending/drop/VDD: nothing fails under the pending row
   fail pending/slew/func/SS: nothing fails under the pending row

The drop and the data slew now pass, so their rows went. With the rows renewed, ``signoff run
--only slack,clocks,ir,electrical`` read PASS on ir and electrical and OPEN on slack and clocks. A second whole run with the renewed rows
(``signoff run signoff/trenchet_beq.toml -j 8 --record``, 26 minutes) ended::

   SIGNOFF OPEN trenchet_beq (not signed off): 25 passed; open: rtl, slack, clocks The setup miss is a register-read path, in
which the decoded address of ``parser.header_q`` reaches the read multiplexer through three small
buffers with slews up to 199 ps. The port skew comes from the start of a chain, whose first flop
captures ``scan_in[13]`` and is clocked 65 ps after the port registers' mean, while only the chain
ends were moved to ungated flops. The cause of the clock slew at TT alone was not read. The rtl check now finds 103 register next states that differ, against 10,106, and
each comes through 10 RTL registers and 25 netlist registers without a partner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r11 (before the ECO)
     - Run r12 (after the ECO)
   * - Setup at SS
     - -86.7 ps, 85 endpoints
     - -21.2 ps, 7 endpoints
   * - Hold at TT / FF
     - met / -2.5 ps
     - -1.5 ps / -5.0 ps, 1 endpoint
   * - Slew pins over 320 ps
     - 125
     - 0
   * - Drop VDD / VSS
     - 2.12% / 1.94%
     - 1.03% / 1.06%
   * - Port skew at SS
     - 59.7 ps
     - 65.2 ps
   * - rtl register differences
     - 10,106
     - 103
   * - Cell area
     - 14,598 um2
     - 14,230 um2
   * - Power on the workload
     - 93.4 mW
     - 92.1 mW

The project's own checks on the final database (``make -k final-checks``): floorplan PASS (55.6%),
scan shift PASS (17 chains, 12,964 flops), four-state reset PASS, Vt PASS (15.1% SLVT), idle power
PASS (13.0%), clock tree PASS at SS and FF.

Next
----

The register-read select needs a register or a sized chain, the chain starts need the same rule as
the chain ends, and the scan path's hold needs a repair at TT as well. The ECO's routing should
allow for one or two DRT-1231 retries, about 10 to 25 minutes each at this size.
