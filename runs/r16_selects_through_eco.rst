Run r16: registered operand selects through the ECO
===================================================

Run r16 took commit 8719b89 (the registered RLS operand selects of run r15 and the tree stage's hold
repair in two steps) from synthesis through detailed routing and the first timing-ECO round on
8 threads. The machine stopped while the ECO's routing was in its second try, so the run has no
final database, no sign-off verdict and no layout picture. The figures below were read from the
stage logs while it ran.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 120 s
     -
   * - Detailed placement
     - 388 s
     -
   * - Clock tree
     - 807 s
     - setup -407.7 to -20.2 ps, hold -107.7 to +5.0 ps (estimates), 1,661 functional and 296
       scan-hop hold buffers
   * - Global route
     - 1,582 s
     - 0 overflow, 22.28% usage, 870,635 um; setup -91.8 to -12.7 ps (1 endpoint), hold -49.8 to
       +10.7 ps (estimates), 2,058 hold buffers
   * - Detailed route
     - 7,030 s
     - 0 violations, 0 antenna violations, peak 39.2 GB
   * - ECO round 1, on sign-off's extraction
     - 
     - before repair: setup -36.0 ps at SS on 72 endpoints (-338.2 ps total), hold +1.7 ps FF,
       +8.2 ps TT, +9.8 ps SS, 102 slew violators
   * - ECO round 1, repair
     -
     - 108 slew buffers, 51 cells resized and 6 buffers inserted for setup, 6 hold buffers;
       setup +15.2 ps, hold +9.4 ps FF on new wires estimated
   * - ECO round 1, routing
     -
     - first try stopped with DRT-1231 on ``tap_store.memory.macro_high/rd_out[2]``; the retry
       fired and the second try was cut off with the machine

Setup
-----

The registered selects removed run r14's path. No path from ``acquire.rls.op_issue`` into the MAC
operands is among the failing endpoints on sign-off's extraction before the ECO. The worst endpoints
were:

.. code-block:: text

   -36.0  sequencer.pending_queue.g_entry[2].entry_gate.gate_cell/ENA  from parser.state_q[3]
   -25.8  acquire.rls.working_re[10][4]
   -22.6  sequencer.pending_queue.g_entry[0].entry_gate.gate_cell/ENA
   -21.5  config_regs.g_counter[3].value_q[31]

The worst is a clock-gate enable. The gate's clock pin sits high in the tree and its clock arrives
early, so the enable loses the difference to the registers' insertion delay. The ECO's repair of
these paths was estimated only and never reached sign-off.

Hold buffers
------------

The tree stage repaired functional hold at 15 ps and scan hops at 5 ps (run r15), but global route
still repaired every endpoint at 15 ps. It found the scan hops that the tree stage had left between
5 and 15 ps and buffered about 2,000 of them again.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Hold buffers
     - Tree stage
     - Global route
     - Total
   * - Run r15's flow, one margin of 15 ps
     - 2,612
     - 248
     - 2,860
   * - Run r16, two steps in the tree stage only
     - 1,957
     - 2,058
     - 4,015

The saving in the tree stage was therefore lost at global route. Global route and the ECO now repair
hold with the same two steps as the tree stage (functional at 15 ps and 8 ps, scan hops at 5 ps),
from one procedure in ``flow/modes.tcl``.

ECO routing
-----------

DRT-1231 stopped the first try again, on an SRAM output pin rather than on the scan pins of run r12.
The retry guard of ``flow/eco_route`` fired. Whether the second try routed clean is not known.
