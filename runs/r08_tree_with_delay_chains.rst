Run r08: clock tree with the SRAMs on the register tree
=======================================================

Run r08 rebuilt the clock tree of the r05 placement with the first version of the written clock
plan: ``scan_en`` buffered under the functional constraints with it left free, the SRAM clock pins
taken off before the tree and given leaf buffers of their own afterwards, and setup and hold
repaired at the slow and the fast corner together. It was stopped after the tree stage, because the
tree left the port registers unrepairable. The stage log was overwritten by run r09, so the lines
below are the ones read while it ran.

Results
-------

::

   [INFO RSZ-0038] Inserted 631 buffers in 1 nets.
   scan_en drives 18 pins
   Clock core_clk
    654.47 source latency input_stage.g_valid[0].valid_copy$_DFF_P_/CLK ^
   -119.73 target latency unit_gates.g_unit[1].unit_gate.gate_cell/CLK ^
   worst slack max -375.9      (before repair)
   worst slack min -263.0      (before repair)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 254 hold buffers.
   worst slack max -164.7      (after repair)
   worst slack min -201.0      (after repair)

Diagnosis
---------

The tree builder balances each gated branch against the others with chains of BUFx12f delay
buffers (13 chains, up to 23 buffers, about 17.5 ps each at SS). It overshot: a trial of the same
tree with its register arrivals listed by unit gave these means, in ps after the falling edge at
444 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Registers
     - Count
     - Mean arrival
   * - Below no delay chain (mostly the acquisition unit)
     - 6,131
     - 942
   * - Ungated registers, behind a chain of 22
     - 1,361
     - 1,155
   * - Filter and LMS, behind a chain of 10
     - 4,676
     - 1,091

The sample-port registers were clocked about 200 ps after the mean arrival from which the port
budgets count, so the fast-corner hold fix at ``smp_data`` needed more delay than the 355 ps input
budget left for setup, and hold repair gave up. The option ``-delay_buffer_derate 0`` changed
nothing, since it governs only the macro tree.

Fix
---

The clock-tree stage now shortens the chains after the tree is built: one chain a round, the one whose
registers lie furthest above the mean of the registers that no chain feeds, until every chain is
within 20 ps. On the trial tree this took 12 rounds and 68 buffers. Before repair it gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Before repair, SS
     - Chains kept
     - Chains shortened
   * - Worst register arrival
     - 654 ps
     - 493 ps
   * - Worst setup slack
     - -374.4 ps
     - -188.1 ps
   * - Worst hold slack
     - -287.2 ps
     - -171.3 ps
