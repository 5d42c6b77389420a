Run r06: first clock tree
=========================

Run r06 built both clock trees on the placed database of run r05 with ``flow/cts.tcl``: the
clock wires estimated on M5, an LVT BUFx12f root and BUFx4 to BUFx8 below, sink clustering, then the
constraints read again with propagated clocks, setup repair, hold repair with 10 ps of margin and
legalization. It ran on 4 threads beside a CI run (``make cts`` uses 8), with the option
``-balance_levels`` that this OpenROAD no longer honours (CTS-0132) and that the script no longer
passes. It is a first look for the full pass, not part of CI.

Results
-------

The tree builder made 1,844 clock buffers over 96 clock nets. Right after the tree, setup read
-267 ps, worst at the enable of the LMS shadow-register clock gate. Repair then brought it back::

   [INFO RSZ-0051] Resized 1089 instances: 528 up, 0 up match, 0 down, 561 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 2358 hold buffers.
   worst slack max -8.7
   tns max -14.2
   worst slack min 10.0

   Clock core_clk
    513.88 source latency fabric.core_reset_sync.reset_sync.q[0]$_DFF_P_/CLK ^
   -111.99 target latency unit_gates.g_unit[1].unit_gate.gate_cell/CLK ^
     27.00 clock uncertainty
    428.89 setup skew

   Clock fab_clk
    107.85 source latency fabric.response_fifo.read_binary[2]$_SDFFE_PP0P_/CLK ^
    -88.52 target latency fabric.request_fifo.write_binary[2]$_SDFFE_PP0P_/CLK ^
     72.90 setup skew

Diagnosis
---------

Insertion at the registers reaches about 510 ps, and the unit clock gates near the root see their
clock about 400 ps earlier than the registers that drive their enables, which is where the -267 ps
came from before repair. The tree builder also hung the clock gates and SRAMs on a separate macro
tree. The full pass needs a written clock plan: the enable logic of each unit gate registered
early or the gate placed lower in the tree, the SRAM clock pins on the register tree, and the
insertion delay and skew measured by ``make check-clock-tree``, which has not run yet.
