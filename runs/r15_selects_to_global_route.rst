Run r15: registered operand selects to global route
===================================================

Run r15 took commit 07ab48c, with the RLS operand selects registered one stage ahead of the issue,
from synthesis through global routing on 8 threads, in the build folder of a clean clone. It stopped
there, because detailed routing and the ECO take about four hours more. It also compared two ways of
repairing hold in the tree stage on the same placement.

Global route
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r13 (RTL of ae1c041)
     - Run r15 (RTL of 07ab48c)
   * - Cells after synthesis
     - 87,641
     - 87,681
   * - Overflow, usage
     - 0, 22.63%
     - 0, 22.32%
   * - Setup at SS, estimated
     - +0.6 ps
     - +5.3 ps
   * - Hold, estimated
     - -11.8 ps
     - +14.9 ps
   * - Tree-stage hold buffers
     - about 4,000
     - 2,612

The kind bits of ``acquire.rls.op_issue`` now drive only the MAC tag, and the paths into the MAC
operand registers start at the index fields of ``op_issue`` and at the new select registers. These
figures are estimates. Run r14 found that the estimate of the decode's wires read about half the
delay that sign-off extracted, so only a routed run with sign-off's extraction shows whether the
-85.4 ps of run r14 is gone.

Hold repair in the tree stage
-----------------------------

Before repair, the fast corner showed 1,016 data and 189 scan-input endpoints below zero slack, with
the worst at -107.7 ps on a scan hop. One repair of every endpoint with 15 ps of margin found 3,995
endpoints within the margin. Repairing the functional endpoints first, with the scan-input checks
set aside (``set_disable_timing -from CLK -to SI`` on the scan flops), and then the scan hops with
5 ps of margin took a quarter fewer buffers.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Placement of run r15, tree stage
     - Endpoints repaired
     - Hold buffers
     - Worst hold after
   * - Every endpoint at 15 ps (flow of 07ab48c)
     - 3,995
     - 2,612
     - +15.0 ps
   * - Functional endpoints at 15 ps
     - 1,767
     - 1,661
     - +15.0 ps
   * - Then scan hops at 5 ps
     - 290
     - 296
     - +5.0 ps
   * - Both steps
     -
     - 1,957
     -

Setup after the stage was the same in both (-20.2 ps on estimates, before global routing). The flow
now repairs hold in the two steps. The cell area and idle power of the change were not measured,
and the scan hops' 5 ps margin has not been through routing and sign-off's extraction yet.
