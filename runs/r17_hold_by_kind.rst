Run r17: hold repaired by kind at every stage
=============================================

Run r17 rebuilt trenchet_beq from synthesis at commit 2ee7de3 on 8 threads, in an empty build
folder. The RTL is that of run r16 (registered RLS operand selects). The flow now repairs hold in two
steps at global route and in the ECO as well as in the tree stage: functional endpoints first with
the scan-input checks set aside, then every endpoint with 5 ps of margin. The make command
was ``make report gds views FLOW_THREADS=8 FLOW_ECO=0``, without the timing ECO, because an ECO round
routes for about an hour and would have ended after the landing time.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 236 s
     - shared the cores with a CI dry run
   * - Clock tree
     - 1,457 s
     - setup -407.7 to -20.2 ps, hold -107.7 to +5.0 ps (estimates), 1,661 functional and 296
       scan-hop hold buffers, equal to run r16
   * - Global route
     - 1,770 s
     - 0 overflow, 22.28% usage, 870,635 um; setup -91.8 to -12.7 ps (1 endpoint), hold -49.8 to
       +3.5 ps (estimates); 86 functional and 82 scan-hop hold buffers
   * - Detailed route
     - over 2 h
     - violations after the first three passes 36,599, 7,248 and 5,706 (run r16 ended clean);
       peak 39.2 GB; still routing at the landing time

Hold buffers
------------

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
   * - Run r17, two steps at both stages
     - 1,957
     - 168
     - 2,125

The second step at global route found the scan hops that the tree stage had left between 5 and
15 ps and left them alone, so global route repaired only what routing had moved. The flow took
735 fewer hold buffers than with one margin of 15 ps. The 2,125 hold cells
in the global-route database (2,104 HB4xp67 and 21 BUFx2) cover 216.3 um2, about 0.10 um2 each, so
the 735 buffers saved are worth about 75 um2 of cell area (derived from the counts, since run r15's
database was not kept).

``make report-units`` on the global-route database, with placement estimates at TT, read 19 units,
94,056 cells and 49.233 mW of standard-cell power at full load against 6.527 mW idle (13.3%). Run
r14's final database read 96,590 cells and 49.730 mW against 6.700 mW (13.5%), but it had other RTL,
the ECO's cells and extracted wires, so the two are not a measure of the hold change alone.

.. image:: r17_global_route.png
   :width: 800

The picture shows the global-route database with each cell coloured by the unit that
``make report-units`` traced it to. The legend beside it names each unit's colour. Macros are dark
grey, and clock-tree cells, unit gates and cells that reach only ports (381) are light grey.

Not run
-------

Detailed routing had not ended at the landing time, so the run has no final database. The final
stage, the views, sign-off and the project's own checks on the final database were not run, and the
5 ps scan margin has not been through sign-off's extraction. The ECO's split margins (functional at
8 ps, scan hops at 5 ps) have not run.

