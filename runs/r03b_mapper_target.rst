Run r03b: mapper with a delay target
====================================

Run r03b took the RTL of run r03 and changed only the mapping step of synthesis. The flow's own
``flow/synth.tcl`` runs the stock synthesis script but hands the mapper ``flow/abc_delay.script``,
which maps, buffers and sizes against a target (``&nf``, ``upsize`` and ``dnsize`` with ``-D``), at
600 ps. The stock speed script has no target, and giving it 400, 600 or 888 ps produced the same
netlist.

.. image:: r03b_placed.png
   :width: 640

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 (stock speed script)
     - r03b (delay target)
   * - Synthesized cells
     - 118,600
     - 100,566
   * - Placed cells
     - 126,032
     - 107,362
   * - Worst setup slack, func, SS
     - -105.0 ps
     - -20.6 ps
   * - Total negative slack
     - -52,088 ps
     - -378 ps
   * - Worst setup slack, shift, SS
     - 75.3 ps
     - 61.3 ps
   * - SLVT share
     - 18.6%
     - 22.7%
   * - Core
     - 269.6 x 168.5 um
     - 261.8 x 163.6 um

The 39 worst endpoints are LMS accumulators (-20.6 ps). Every other unit is within -9 ps.

Diagnosis
---------

With a target the mapper keeps fast structures only where a path needs them and spends area
nowhere else, so the design came out 15% smaller and faster at once. The target sits a third below
the period because the mapper's model leaves out wires, setup time, derates and uncertainty. The
SLVT share rose to 22.7% of the 25% allowed, so a tighter target would need a Vt budget in repair.

Next
----

The mapper script and target became the flow's setting, and run r05 combines them with the RTL
changes of commit 4fc5d18.
