========================
Trenchet-BEQ integration
========================

``trenchet_beq`` equalizes one upstream subcarrier of the OLT receiver, and the chip places one copy
for each of its 24 subcarriers. It is one hard block, hardened flat in ASAP7 with eight SRAM macros
and built for 1.125 GHz at the slow corner (SS, 0.63 V, 100 C). You place it as a macro from its
abstract and time it either with its Liberty model or with its netlist and parasitics. What the
block does at its ports is specified in the interface description (Trenchet-BEQ interface), and
burst timing and reset lengths in the specification (Trenchet-BEQ specification).

The views come from run r24, built from an empty build folder at commit d7a5623, whose filter keeps
the sum of each pair of tap products in 20 bits. Its ECO round 1 repaired the routed database's
slews, hold and setup on sign-off's extraction, and the Vt swap stage then swapped 30 cells of the
worst setup paths for SLVT cells of the same size, which keeps every wire. Both steps change only
cells on failing paths and keep the floorplan, pins, grid and clock tree. The run record gives the
details (Run r24: the filter's 20-bit tap-pair sums, from an empty build folder).
The views, the port-group comparison, the clock-tree figures and the sign-off status below come from
run r24. The other figures come from run r18 after the Vt swap unless they name another run (run
r21 is release 1.0). Those runs built the flow on the RTL with 19-bit tap-pair sums, so their figures
describe a block with 72 fewer scan flops and slightly other wires.

The block is not signed off. Sign-off's size item fails, because the synthesized netlist holds more
cells than 1.5 times the planned 50,000. Every other check of sign-off passed on run r24's final
database (see Sign-off status).


Outline
=======

The floorplan stage sizes the die as a rectangle 1.6 times as wide as it is tall, for 54%
utilization of cells and macros in the core, with a margin of 2.7 um (ten rows) on each side for
the pins and the supply ring. The specification caps the die at 43,530 um2.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Quantity
     - Value
     - Source
   * - Die
     - 261.792 x 163.620 um (1.6000:1), 42,834 um2
     - ``make check-floorplan`` and sign-off, run r18 after the Vt swap
   * - Core
     - 256.392 x 158.220 um, 40,566 um2
     - ``make check-floorplan``, run r18 after the Vt swap
   * - Utilization after routing (cells, taps and macros over the core)
     - 55.05%
     - ``make check-floorplan``, run r18 after the Vt swap

The eight macros stand in one row flush with the north edge, and the logic fills the band below
them. Take the outline from the abstract of the run that you integrate. ``make views`` checks that
the abstract's ``SIZE`` equals the die.


Pins
====

Every signal pin touches the die edge. Samples come in on the west edge and symbols leave on the
east edge, both on M4 and below the macro row, next to the input and output stages.
Everything else is on M5 along the south edge. The north edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 8 32 50

   * - Edge
     - Layer
     - Pins
     - Placement
   * - West
     - M4
     - ``smp_valid``, ``smp_data[63:0]`` (65)
     - Spread evenly on M4 tracks between 2 um above the bottom of the core and 4 um below the
       delay-line column, ``smp_valid`` lowest and then ``smp_data`` from bit 0 upward
   * - East
     - M4
     - ``sym_valid``, ``sym_data[39:0]``, ``sym_onu[7:0]`` (49)
     - Spread the same way below the tap-store column, ``sym_valid`` lowest, then ``sym_data``
       and ``sym_onu`` from bit 0 upward
   * - South
     - M5
     - ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 15 (32)
     - The pair of compute chain k at the middle of the k-th sixteenth of the core, counted from
       the west, with ``scan_in[k]`` 0.48 um west of the middle and ``scan_out[k]`` 0.48 um east
   * - South
     - M5
     - Fabric streams, clocks, resets, test pins and the fabric chain (78)
     - One group centred on the edge at a pitch of 0.48 um, stepping over any compute scan pin
       that falls inside it
   * - North
     -
     - none
     -
   * - Top
     - M9
     - ``VDD``, ``VSS``
     - Straps over the whole core (see Supply)

The south group runs from west to east in this order: ``ctl_in_valid``, ``ctl_in_last``,
``ctl_in_data[0]`` to ``ctl_in_data[31]``, ``ctl_in_ready``, ``fab_clk``, ``fab_rst_n``,
``scan_in[16]``, ``scan_out[16]``, ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``,
``ctl_out_valid``, ``ctl_out_last``, ``ctl_out_data[0]`` to ``ctl_out_data[31]``, ``ctl_out_ready``.

The block has 224 signal pins. An M4 pin is 0.3 um long and 0.024 um wide, and an M5 pin 0.024 um
wide and 0.3 um long. ``flow/pins.tcl`` places them, and the abstract gives their exact positions.
Each data port meets a buffer inside the block (sign-off found no port that reaches logic
directly in run r18 after the Vt swap), so each input loads your driver with the input of one
buffer.

The abstract marks each layer that the block uses (M1 to M9) as blocked over the whole block,
apart from the pins. Route the chip's signals around the block, never across it.


Supply
======

The block has one supply net pair, ``VDD`` and ``VSS``. Its M9 straps are its supply pins. They run
north to south over the whole core, 0.8 um wide with 0.8 um between them, one VDD and VSS pair every
5.0 um, and one pair is centred on the column of the RLS register files. Below them the M1 and M2
cell rails (0.018 um at a pitch of 0.54 um) reach M9 through via stacks, and each macro has M7 and
M8 straps over it. The abstract blocks M9 over the whole block apart from these straps, so connect
your grid to them from above through V9, on every strap.

Sign-off measured the static drop of the block from its M9 pins, which it held at the ideal
supply. It took 2 mW for each 256x128 and 64x256 macro and 1 mW for each smaller one, 13 mW for the
eight, and the standard cells at the power of the sustained workload.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - VDD
     - VSS
     - Source
   * - Static drop inside the block
     - 1.03% (7.19 mV)
     - 1.06% (7.42 mV)
     - sign-off, run r18 after the Vt swap
   * - Limit per rail, both levels together
     - 2%
     - 2%
     - specification
   * - Left for the chip's grid up to the M9 pins
     - 0.97%
     - 0.94%
     - 2% less the drop above

The worst point of each rail lies at one of the two RLS register files (``acquire.rls.matrices[1]``
on VDD, ``acquire.rls.matrices[0]`` on VSS). The drop in your grid adds to the block's, because the
block's figure starts at its pins. Your grid must therefore hold each strap of the block within its
share above, at the block's load. Sign-off's power figure for the full-load window of the sustained
workload was 93.49 mW at TT in run r18 after the Vt swap. A later run moves both the drop and the
share, so recompute the share from the run that you integrate.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 12 15 28 30

   * - Port
     - Mode
     - Period
     - Setup / hold uncertainty
     - Note
   * - ``core_clk``
     - func
     - 888 ps
     - 27 / 8 ps
     - Compute clock, 1.125 GHz
   * - ``fab_clk``
     - func
     - 2,000 ps
     - 60 / 8 ps
     - Fabric clock, 500 MHz, asynchronous to ``core_clk``
   * - both ports
     - shift
     - 10,000 ps
     - as in func
     - Scan clock from the tester, 100 MHz

Only the two FIFOs of the fabric interface and the reset synchronizers cross between the clocks, so
you can run them from unrelated sources. The constraints model each clock port as driven by a
``BUFx4_ASAP7_75t_R``.

Each clock tree starts at its south pin. An LVT ``BUFx12f`` root drives ``BUFx4``, ``BUFx6f`` and
``BUFx8`` buffers below it. The three unit clock gates sit near the root and the bank gates next to
their banks. Each SRAM has a separate ``BUFx12f`` beside its clock pin, tapped from the register
tree so that the SRAM is clocked ahead of the registers that drive it. The specification gives the
steps (Trenchet-BEQ specification, Clock tree).

Sign-off times both clocks through the built tree on its own extraction, with each clock port
driven as the constraints give it. The table gives the arrivals at the flops in run r18 after the
Vt swap (12,953 on ``core_clk`` and 338 on ``fab_clk``), counted from the clock port. The mean is
the arrival from which the constraints count the port delays (see Port budgets).

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 16 16 26

   * - Clock
     - Corner
     - Earliest
     - Mean
     - Latest
     - Source
   * - ``core_clk``
     - SS
     - 396.0 ps
     - 427.6 ps
     - 498.4 ps
     - sign-off, run r18 after the Vt swap
   * - ``core_clk``
     - TT
     - 292.0 ps
     - 314.9 ps
     - 380.5 ps
     - sign-off, run r18 after the Vt swap
   * - ``core_clk``
     - FF
     - 233.4 ps
     - 252.4 ps
     - 314.7 ps
     - sign-off, run r18 after the Vt swap
   * - ``fab_clk``
     - SS
     - 97.9 ps
     - 101.8 ps
     - 104.8 ps
     - sign-off, run r18 after the Vt swap
   * - ``fab_clk``
     - TT
     - 71.3 ps
     - 74.5 ps
     - 77.1 ps
     - sign-off, run r18 after the Vt swap
   * - ``fab_clk``
     - FF
     - 56.9 ps
     - 59.7 ps
     - 62.0 ps
     - sign-off, run r18 after the Vt swap

Sign-off holds the registers on port paths within 44.4 ps and 100 ps of the mean, and the clock
slew at TT within 60 ps. Every clock item passed in run r18 after the Vt swap, where 208 registers
on ``core_clk`` and 324 on ``fab_clk`` sit on port paths.

.. list-table::
   :header-rows: 1
   :widths: 46 10 16 12 16

   * - Figure
     - Corner
     - Value
     - Limit
     - Source
   * - Port register farthest from the mean, ``core_clk``
       (``input_stage.g_valid[0].valid_copy``, late)
     - SS
     - 22.5 ps
     - 44.4 ps
     - sign-off, run r18 after the Vt swap
   * - Port register farthest from the mean, ``core_clk`` (the same register, late)
     - TT
     - 16.3 ps
     - 44.4 ps
     - sign-off, run r18 after the Vt swap
   * - Port register farthest from the mean, ``core_clk`` (``output_stage.sym_data[9]``, late)
     - FF
     - 13.1 ps
     - 44.4 ps
     - sign-off, run r18 after the Vt swap
   * - Port register farthest from the mean, ``fab_clk``
       (``fabric.request_fifo.storage[4][16]``, early)
     - SS
     - 3.7 ps
     - 100 ps
     - sign-off, run r18 after the Vt swap
   * - Port register farthest from the mean, ``fab_clk`` (the same register, early)
     - TT
     - 2.9 ps
     - 100 ps
     - sign-off, run r18 after the Vt swap
   * - Port register farthest from the mean, ``fab_clk`` (the same register, early)
     - FF
     - 2.5 ps
     - 100 ps
     - sign-off, run r18 after the Vt swap
   * - Clock slew, worst of 13,291 flop clock pins
       (``tap_store.check_q[130]``)
     - TT
     - 37.6 ps
     - 60 ps
     - sign-off, run r18 after the Vt swap

In shift mode the arrivals are the same and the port registers are held within 500 ps of the mean.

``make views`` writes the mean register arrival of both clocks into the header of each corner's
Liberty model and constraints (see Hand-off views). The clock-tree check prints, at SS, TT and FF,
the earliest, mean and latest arrival at the flops, clock gates and SRAMs of each clock and its worst
setup skew between two registers. In ``make final-checks`` it reads sign-off's extraction of each
corner, as ``make views`` copies it, and fails on a file that leaves a driven net without
parasitics. On the final database of run r24, on those files:

.. list-table::
   :header-rows: 1
   :widths: 22 10 17 17 34

   * - Clock, registers
     - Corner
     - Arrival, earliest / mean / latest
     - Worst setup skew
     - Its two ends
   * - ``core_clk``, 13,035
     - SS
     - 420.3 / 481.2 / 582.7 ps
     - 382.5 ps
     - ``input_stage.g_valid[4].valid_copy`` (476.8 ps) to the clock pin of the
       gate of unit 1 (121.3 ps)
   * - ``core_clk``
     - TT
     - 307.9 / 352.1 / 445.8 ps
     - 287.2 ps
     - the same path
   * - ``core_clk``
     - FF
     - 243.6 / 280.6 / 369.6 ps
     - 234.4 ps
     - ``sequencer.input_active_q`` (281.6 ps) to the gate of unit 1 (74.3 ps)
   * - ``fab_clk``, 338
     - SS
     - 105.0 / 109.0 / 112.6 ps
     - 76.2 ps
     - ``fabric.request_fifo.read_pointer_sync.q[2]`` to ``fabric.request_fifo.storage[5][16]``
   * - ``fab_clk``
     - TT
     - 77.0 / 79.7 / 82.5 ps
     - 72.0 ps
     - the same path
   * - ``fab_clk``
     - FF
     - 61.5 / 63.7 / 66.1 ps
     - 69.7 ps
     - the same kind of path

The skew figures include the clock uncertainty (27 ps on ``core_clk``, 60 ps on ``fab_clk``). The
worst ``core_clk`` skew is the one between a register and the unit clock gates, which sit near the
root of the tree; the paths into the gates' enables are timed with it. The check's arrivals are late
arrivals under the constraints' derates (5% late on cells and wires), and they read about 8% above
sign-off's: on run r21's final database sign-off's mean ``core_clk`` arrival at SS is 427.2 ps (run
r23) against the check's 460.3 ps. The derate accounts for 5%; the cause of the rest was not read,
and sign-off's figures stay the reference for the mean arrival. To give the same figures for another database:

.. code-block:: shell

   make check-clock-tree CLOCK_DB=build/final/trenchet_beq.odb CLOCK_SPEF=build/views/trenchet_beq_%.spef


Port budgets
============

The block's constraints count each external delay from the mean clock arrival at the block's
registers, not from the clock port. The table gives them as the block sees them. Because the
block's registers see the clock one insertion delay after its clock pin, time the chip against the
Liberty model or the stand-alone constraints (see Hand-off views), which carry that delay, and not
against this table alone.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 18 22

   * - Ports
     - Clock
     - External delay, max / min
     - Left inside the block
     - Driver or load in the constraints
   * - ``smp_valid``, ``smp_data``
     - ``core_clk``
     - 355 / 0 ps in
     - 506 ps
     - ``BUFx4_ASAP7_75t_R``
   * - ``sym_valid``, ``sym_data``, ``sym_onu``
     - ``core_clk``
     - 355 / 0 ps out
     - 506 ps
     - 4 fF
   * - ``ctl_in_valid``, ``ctl_in_last``, ``ctl_in_data``, ``ctl_out_ready``
     - ``fab_clk``
     - 1,100 / 0 ps in
     - 840 ps
     - ``BUFx4_ASAP7_75t_R``
   * - ``ctl_in_ready``, ``ctl_out_valid``, ``ctl_out_last``, ``ctl_out_data``
     - ``fab_clk``
     - 1,100 / 0 ps out
     - 840 ps
     - 10 fF
   * - ``scan_in[15:0]``, ``scan_out[15:0]`` in func
     - ``core_clk``
     - 355 / 0 ps
     -
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``scan_in[16]``, ``scan_out[16]`` in func
     - ``fab_clk``
     - 1,100 / 0 ps
     -
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``scan_in``, ``scan_out`` in shift
     - scan clock
     - 4,000 / 0 ps
     -
     - ``BUFx4_ASAP7_75t_R``, 10 fF

The budget left inside the block is the period less the external delay and the setup uncertainty
(888 - 355 - 27 ps and 2,000 - 1,100 - 60 ps). In shift mode the data ports keep their functional
budgets, and in func mode the scan ports, which carry no data then, get the budgets of the streams
on their clock, so that no port goes untimed.

The reset ports are asynchronous. The constraints bound each path from them to 888 ps and check
no hold on them. In shift mode ``scan_mode`` takes each reset straight from its port to
``ctl_in_ready`` and ``ctl_out_valid``, and that path is bounded to 1,988 ps, the reset bound plus
the outputs' 1,100 ps. ``scan_en`` and ``scan_mode`` are held constant in each mode and have no
budget.

In run r18 after the Vt swap every port path meets setup and hold in both modes at every corner.
Before the ECO, run r18 missed hold from ``scan_in[1]``, ``scan_in[2]`` and ``scan_in[5]`` to the
first register of each chain (worst -22.8 ps at SS), and ECO round 1 repaired these paths.


Resets
======

Each domain has an active-low reset port. You may assert and release either one at any time
relative to the clocks. The block synchronizes both edges of each reset into both domains through
two flops, and the registers behind them reset synchronously, so both clocks must run while either
reset is held. The clock gates are all open during a reset.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - Port
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles (14.2 ns)
     - Clears the valid-cycle counter, the descriptors and bursts in progress, the registers,
       counters and window, and empties both FIFOs
   * - ``fab_rst_n``
     - 8 ``fab_clk`` cycles (16 ns)
     - Empties both FIFOs and restarts the packet parser and response framer. Bursts, registers
       and counters are kept.

Either reset may be asserted alone at any time, also in mid-traffic. The interface description
gives what each one shows at the ports and what is discarded (Trenchet-BEQ interface, Resets).
At power-up, follow this sequence:

#. Start both clocks, with ``scan_en`` and ``scan_mode`` at 0.
#. Assert ``core_rst_n`` and ``fab_rst_n``, in any order.
#. Hold each for at least its minimum length while both clocks run.
#. Release them in any order.
#. Keep ``smp_valid`` at 0 at the first three ``core_clk`` edges after ``core_rst_n`` rises. The
   first valid sample may be taken at the fourth edge, and it has input index 0.
#. Send on ``ctl_in`` once ``ctl_in_ready`` rises, two to three ``fab_clk`` edges after the later
   of the two reset ports.
#. Write every tap-store slot that a descriptor may load warm, by a write-back or by SLOT_WRITE,
   because no reset clears the SRAMs.


Scan
====

Both clock ports carry a 100 MHz scan clock in shift mode, and two pins select it.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Pin
     - func
     - shift
     - Effect at 1
   * - ``scan_en``
     - 0
     - 1
     - Selects the scan input of each flop and opens the clock gates (their test enable)
   * - ``scan_mode``
     - 0
     - 1
     - Bypasses the reset synchronizers, so that the tester drives each reset straight from its port

.. list-table::
   :header-rows: 1
   :widths: 15 15 30 40

   * - Chains
     - Clock
     - Ports
     - Flops
   * - 0 to 15
     - ``core_clk``
     - ``scan_in[k]``, ``scan_out[k]``
     - The compute flops, split by position into sixteen equal parts from west to east, 809 or 810
       each in run r18 after the Vt swap
   * - 16
     - ``fab_clk``
     - ``scan_in[16]``, ``scan_out[16]``
     - Every fabric flop, 338 in run r18 after the Vt swap

No chain crosses a domain. In run r18 after the Vt swap all 13,291 flops were flushed through the
17 chains (``make check-scan-shift``). The ASAP7 scan flop has only an inverted output, so the data
inverts at every flop along a chain, and your patterns must allow for it. A chain of odd length
therefore inverts from ``scan_in`` to ``scan_out``. In run r18 after the Vt swap these were
chains 0, 2, 4, 6, 9, 11 and 13, each of 809 flops. A load takes as many shift cycles as the
longest chain, at 10 ns each, which in run r18 after the Vt swap was 810 cycles (8.10 us).
``make check-scan-shift SCAN_DESIGN=build/final/trenchet_beq.odb`` prints each chain's length, the
longest among them, and whether the chain inverts.

Only shift is a constrained mode. A capture cycle (``scan_en`` at 0 with ``scan_mode`` at 1) is not
timed, and the block has no at-speed test mode. In func mode each ``scan_out`` shows the last
register of its chain, which you may leave unread.


Hand-off views
==============

Build the views with ``make views``. The target needs the final database and its GDS, and it runs
every stage that is out of date before them, the timing ECO and the Vt swap included
(``FLOW_ECO=0`` leaves the ECO out, and the Vt swap then starts from the routed database). It then
proceeds in four steps:

#. It copies the GDS and writes the abstract from the final database, and stops if the abstract's
   ``SIZE`` differs from the die.
#. It copies both netlists.
#. It runs sign-off's extraction on the final database (``signoff run --only parasitics``) once
   for each content of that database, and writes one SPEF for each corner. In run r11 the
   extraction took 4 minutes.
#. For each corner and each mode it opens one OpenROAD session with that corner's cells alone, the
   SRAMs' typical view, that corner's SPEF, the mode's constraints and the built clock tree. The
   func session writes the corner's Liberty model and both sessions write the mode's stand-alone
   constraints.

The views land in ``build/views/`` (``FLOW_VIEWS``).

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Content
   * - ``trenchet_beq.gds``
     - Layout with fill and taps. The kit's SRAMs are abstracts without layout, so their cells are
       empty.
   * - ``trenchet_beq.lef``
     - Abstract with the die's size, the pins and each used layer blocked over the block
   * - ``trenchet_beq.v``
     - Netlist without supply pins, without taps and fill
   * - ``trenchet_beq_pg.v``
     - Netlist with ``VDD`` and ``VSS`` on every cell, for simulation with supplies
   * - ``trenchet_beq_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Sign-off's extraction of the final database
   * - ``trenchet_beq_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing model of the func mode at each corner (library ``trenchet_beq_<corner>``)
   * - ``trenchet_beq_func_<corner>.sdc``, ``trenchet_beq_shift_<corner>.sdc``
     - Stand-alone constraints of each mode at each corner
   * - ``trenchet_beq_func_<corner>_inside.sdc``, ``trenchet_beq_shift_<corner>_inside.sdc``
     - The constraints of each mode and corner that name cells, pins or nets inside the block

The views were built from the final database of run r24, and the SPEF, the Liberty models and the
constraints all rest on extracted wires. The abstract and the three Liberty models are also kept in
``views/`` in the repository. Sign-off checks that they equal what ``make views`` builds.

``make check-views VIEWS_CORNER=ss`` reads the abstract, the Liberty model and the func constraints
of one corner around an empty top. It checks each pin's edge and layer and the supply pins on M9,
and compares the slack of each port group with the block's timing on its netlist. It passes when
every port group is within 60 ps of the block's own timing. For the views of run r24 it passed at
all three corners, as it did for those of runs r18 and r21. A positive difference below means that the views read
more slack than the block.

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 20

   * - Corner
     - Largest difference above the block
     - Largest difference below the block
     - Source
   * - ss
     - +38.0 ps, sample inputs, setup
     - -21.8 ps, control outputs, setup
     - ``make check-views``, run r24
   * - tt
     - +29.4 ps, sample inputs, setup
     - -15.9 ps, scan outputs, setup
     - ``make check-views``, run r24
   * - ff
     - +24.0 ps, sample inputs, setup
     - -13.8 ps, scan outputs, setup
     - ``make check-views``, run r24

The input checks and the output holds read more slack through the views, for the reasons given
under Liberty models.

Netlists
--------

Both netlists are flat and hold the SRAMs as the kit's macros. For gate-level simulation, use the
project's models in ``rtl/macros/``, because the kit's Verilog for these macros either ORs each
write into the old word or is an empty stub. Taps, fill and decap cells have no timing view, so both
netlists leave them out, while the GDS holds them.

Parasitics
----------

ASAP7 gives one extraction rule set and no corner rules, so sign-off extracts all three corners
with that one set, and no file holds wire values from rules for its corner. A comment ahead of each
header names the rule set and the database that it came from.

Liberty models
--------------

Each model was written with the clock tree propagated and no source latency, so each arc includes
the block's clock tree, and your clock source latency adds to it. The session left out the
constraints' input drivers, so your drivers count instead. Use each model with the standard-cell
views of the same corner.

The SRAMs have only the kit's typical view. The block's constraints derate their arcs at each
corner as below, and every figure that depends on an SRAM arc is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - SRAM late derate
     - SRAM early derate
   * - ss
     - 1.5
     - 0.9
   * - tt
     - 1.1
     - 0.9
   * - ff
     - 1.1
     - 0.7

The header of each model states these derates, the mean register arrival of both clocks at that
corner, and whether any path from or to a port passes through an SRAM. A port arc that did would
carry no SRAM derate. In the models of run r18 after the Vt swap no such path exists, so no arc
rests on the SRAMs' typical view. The header counts the mean arrival from a clock port without a
driver, while sign-off drives each clock port as the constraints do, so the header reads lower than
the figure under Clocks (397.1 ps against 427.6 ps on ``core_clk`` at SS in run r18 after the Vt
swap; the models of run r21 read 396.8 ps).

The model generator sets all derates aside, the 5% for on-chip variation too, and gives each output
one arc, from its latest path, for setup and hold alike. The stand-alone constraints apply that 5%
to the clock-to-output arcs, but the setup and hold values of the inputs stay optimistic by 5% of
the capture clock latency and of the input path, and the hold of an output by the spread between
its earliest and latest path.

Constraints
-----------

Each stand-alone file is the mode's constraints as the timer held them on the final database at
that corner. Each port delay counts from the clock edge at the clock port and includes the clock
arrival at the block's register nearest the mean, and the header gives that arrival for each
clock. Commands that name cells, pins or nets inside the block go into the matching ``_inside``
file instead (14 of them in run r18 after the Vt swap), so the stand-alone file reads around the
Liberty model as well as around the netlist.

To time the netlist with its SPEF, read the ``_inside`` file after the stand-alone file. The block's
own constraints (``constraints/func.sdc`` or ``constraints/shift.sdc``, which read
``constraints/common.sdc``) serve as well, but they count the port delays through procedures that
the sign-off command installs (``/opt/signoff/sdc.tcl``), so they need that installation.

Model and reference vectors
---------------------------

The Python model in ``model/`` is bit-exact to the block. It gives each output symbol with its
ONU tag and its valid cycle, and each response word. It needs Python 3 with NumPy and runs from
the repository root. ``make cases`` writes all the test cases into ``tests/cases/``, and
``python3 -m model.cases workload`` rewrites one of them, here the sustained workload of nine
back-to-back bursts from mixed ONUs.

To get reference vectors for a burst sequence of your own, describe each burst by its ONU tag, its
start t0 (an input index) and its payload length, and write the case outside ``tests/cases/``. For
example, three back-to-back minimum-length bursts from ONUs 0x11, 0x22 and 0x11 are written into
``build/vectors/three_bursts/`` by this command:

.. code-block:: shell

   python3 - <<'EOF'
   from pathlib import Path
   from model import cases, trenchet_beq as beq
   from model.channel import BurstPlan

   cases.CASES_DIR = Path("build/vectors")
   case = cases.Case("three_bursts", 21)
   onus = [0x11, 0x22, 0x11]
   plans = [BurstPlan(onu, 1000 + number * cases.BURST, beq.MIN_PAYLOAD) for number, onu in enumerate(onus)]
   case.stream(plans[-1].start + cases.BURST + beq.OUT_LAT + 20, plans)
   for plan in plans:
       case.descriptor(plan, slot=plan.onu & 0x3F, warm=False, writeback=True)
   result, responses = cases.run_case(case)
   print(cases.write_case(case, result, responses))
   EOF

The stream carries noise between bursts and passes each burst through a random channel that the
seed (21) fixes. ``case.descriptor`` sends each descriptor 900 valid cycles ahead of its start, well
inside the lead of 16 to 2^20 valid cycles that the descriptor checks allow. A warm load needs a
slot that was written before, by ``case.load_slot`` or by an earlier write-back. The model runs each
case with two packet timings and stops if an output depends on them. Each case folder holds the
files below.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - File
     - One line per
     - Format
   * - ``samples.txt``
     - ``core_clk`` cycle, from the first cycle driven
     - ``V DDDDDDDDDDDDDDDD``, valid bit and ``smp_data``
   * - ``ctl_in.txt``
     - ``ctl_in`` word in order, or a wait
     - ``L DDDDDDDD``, last bit and data, or ``W N``, wait until line N of ``samples.txt`` was
       applied
   * - ``expect_sym.txt``
     - Output symbol
     - ``C OO DDDDDDDDDD``, valid samples applied before the output cycle, ``sym_onu``,
       ``sym_data``
   * - ``expect_rsp.txt``
     - ``ctl_out`` word
     - ``L DDDDDDDD``, or ``L DDDDDDDD|EEEEEEEE`` where either order of two requests is correct
   * - ``info.txt``
     - Figure
     - ``key value``, cycles counted as lines of ``samples.txt``


Sign-off status
===============

The block is not signed off. Run r24 built it from an empty build folder, and ``signoff run
signoff/trenchet_beq.toml --record`` on its final database, with every stage up to date, printed:

.. code-block:: text

   SIGNOFF OPEN trenchet_beq (not signed off): 28 passed; open: size; not applicable: frozen, antenna, levels, faults, record

The one open item is size: the synthesized netlist holds 82,193 cells, buffers and ties aside,
against 75,000 (1.5 times the planned 50,000), and the miss stands in ``signoff/pending``. Every
timing, electrical, layout, power and function check passed. At SS, setup in the func mode has
+5.4 ps and in the shift mode +32.7 ps, and hold has +13.3 ps at SS, +15.5 ps at TT and +4.7 ps at
FF. The table below gives the paths of run r18 after the Vt swap, whose sign-off printed SIGNOFF
PASS on the RTL with 19-bit tap-pair sums against the earlier planned size.

The rtl check, which compares the final netlist with the RTL, does not give the same result on
every run of a database. It passed in run r24 (87 of 41,072 compare points on random cycles). On run r18's database after the Vt swap it passed
in two whole runs (88 of 40,880 compare points on random cycles), and failed in the two runs before
those. There it read the next states
of 20 of 13,333 registers (``acquire.stokes.cross_im`` and ``cross_re`` bits 17 to 22, and
``sum_im`` and ``sum_re`` bit 19 of the filter branches) as different from the RTL, through 12
registers of the RTL that synthesis had merged and that the check did not pair. The equiv check
proves the final netlist equal to the synthesized one, and the workload on the final netlist gives
0 mismatches against the model (``make check-idle-power``, run r18 after the Vt swap).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Figure
     - Source
   * - Setup, func, SS
     - +10.9 ps, from ``input_stage.g_valid[4].valid_copy`` to
       ``acquire.rls.working_im[7][9]``
     - sign-off, run r18 after the Vt swap
   * - Setup, func, TT and FF
     - +233.0 ps at TT, from ``fabric.core_reset_sync.reset_sync.q[0]`` to the clock gate of
       ``unit_gates.g_unit[2]``, and +290.9 ps at FF, from ``smp_valid`` to
       ``input_stage.g_valid[2].valid_copy``
     - sign-off, run r18 after the Vt swap
   * - Setup, shift
     - +85.6 ps at SS, from ``core_rst_n`` to ``config_regs.g_counter[2].value_q[14]``
     - sign-off, run r18 after the Vt swap
   * - Hold, both modes
     - +18.2 ps at SS, from ``acquire.rls.cross_im[7][16]`` to
       ``config_regs.g_window[4].word_q[5]``, +14.0 ps at TT, from ``parser.header_q[24]`` to
       ``parser.header_q[23]``, and +9.5 ps at FF, from ``filter_unit.lms.sample_delay[1][43]``
       to ``filter_unit.lms.sample_delay[1][29]``
     - sign-off, run r18 after the Vt swap
   * - Port-register spread and clock slew
     - As under Clocks
     - sign-off, run r18 after the Vt swap
   * - Slew and capacitance
     - Worst slew 313.5 ps at ``_118826_/A1`` at SS against 320 ps, and the largest load 17.2 fF
       at ``_149327_/Y`` at FF against 23.04 fF
     - sign-off, run r18 after the Vt swap
   * - Static drop and power
     - As under Supply
     - sign-off, run r18 after the Vt swap
   * - Comparison with the RTL
     - 20 of 13,333 register next states differ (see above)
     - sign-off, run r18 after the Vt swap
   * - Cell area and die
     - 14,276 um2 of cells in a die of 42,834 um2
     - sign-off, run r18 after the Vt swap
   * - Routing, DRC, LVS
     - 0 routing violations, shorts or opens, and 0 DRC violations outside the 19 rules that
       stock blocks break too, on 92 of the die's 459 windows
     - sign-off, run r18 after the Vt swap

Before the ECO, run r18 missed setup at SS by 27.5 ps, on a path that lost its time in its last two
gates, and it had 72 slews over the limit and hold misses on scan inputs. ECO round 1 sized and
buffered such gates and repaired every slew and hold miss on sign-off's extraction. It left one
endpoint 0.8 ps short at SS (``tap_store.crc_q[13]`` to ``acquire.rls.working_re[7][1]``), because
the rerouted wires of that path came out longer than the round had estimated. The Vt swap stage
then swapped 3 cells on that path and the next one for SLVT, without routing again, and setup at
SS rose to +10.9 ps with hold unchanged. Run r21, the release run from an empty build folder,
repeated every stage of run r18 byte for byte up to ECO round 1's repair, routed that round in one
try with the wires of 46 nets taken off first, and its Vt swap swapped 3 cells and left setup at
SS at +10.4 ps on the stage's own timing of sign-off's extraction.

The project's own checks passed on the final database of run r18 after the Vt swap: floorplan (22
checks), scan shift (17 chains, 13,291 flops), the four-state reset run (no control output unknown
after 4 resets), the Vt mix (SLVT 15.00% of cells against 25%), idle power (14.1% of full load
against 15%), and the clock tree at SS and FF. The clock-tree check ran there on wires estimated
from placement; it now reads sign-off's extraction (Clocks). The note on the Vt mix and idle
power breaks both down by unit for the same database (Trenchet-BEQ Vt mix and idle power).

These figures rest on estimates:

* Every timing figure that depends on an SRAM arc, because the SRAMs have only a typical view,
  derated as under Liberty models.
* The static drop, because each SRAM draws the power that the specification gives it (2 mW or
  1 mW), not a figure from its timing view.
* The power figure, which leaves out glitch power, because the activity comes from a simulation
  without cell delays.
* The parasitics of all three corners, which come from the kit's one rule set.
* The input checks of the Liberty models, which leave out the 5% on-chip variation derate.
* The layout inside the SRAMs, which the GDS leaves empty, so DRC and LVS do not see it.
