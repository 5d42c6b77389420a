Run r18, ECO round 1: port budgets read on sign-off's extraction
=================================================================

This run took the routed database of run r18 (commit 34d9033) through round 1 of the timing ECO
with the flow of commit 5eabb0c, by ``make gds views FLOW_ECO=1 FLOW_THREADS=8``. Every stage up to
detailed routing was up to date, because none of its inputs had changed, and the parasitics of the
round (sign-off's extraction of the routed database at SS, TT and FF) were reused for the same
reason.

The round's first repair ran beside run r18's whole sign-off. Its routing was ended by the kernel
for memory at 30 GB during the first pass (``Out of memory: Killed process ... (openroad.bin)``,
with the OOM score raised so that it would go first), and left no database.

Port budgets on the wrong arrivals
----------------------------------

That first repair read hold at SS as -10.0 ps, where sign-off had read -22.8 ps on the same
extraction. The difference is one path, ``scan_in[2]`` to ``delay_line.even_q[9]/SI``, which the
round timed at -1.6 ps. The port budgets take their reference register from the clock arrivals
at the time the constraints are read (the helper that the constraints source picks the register
nearest the mean arrival), and the round read its constraints on the routed database before it
read the parasitics. It therefore chose ``acquire.rls.scaler.nibble_im[0][13]``, whose arrival on
the extracted wires lies about 21 ps later than that of the register that sign-off chooses at SS.

Commit 5eabb0c reads the parasitics first. The round then refers the budgets of ``core_clk`` to
``filter_unit.lms.current[79]`` and reads the port path as sign-off does, a little worse, because
one register serves all three corners where sign-off chooses one for each::

   Port budgets of core_clk refer to filter_unit.lms.current[79]$_DFF_P_/CLK
   Corner slow before the ECO: worst setup slack -27.5 ps, worst hold slack -27.7 ps
   Corner typ before the ECO: worst setup slack 228.0 ps, worst hold slack -15.9 ps
   Corner fast before the ECO: worst setup slack 285.1 ps, worst hold slack -11.6 ps
   Round 1 starts at setup -27.5 ps, hold -27.7 ps, 72 slew and 0 capacitance violators

The same commit repairs hold in the ECO with 10 ps of margin on every endpoint, functional and scan
alike, because the wires that are already there carry sign-off's extraction and only the new
cells' wires are estimated. The repair inserted 100 slew buffers in 79 nets and resized 19 cells,
resized 10 cells for setup, and inserted 3 functional and 32 scan-hop hold buffers, and ended at::

   Corner slow after repair, new wires estimated: worst setup slack 15.4 ps, worst hold slack 18.4 ps
   Corner typ after repair, new wires estimated: worst setup slack 228.0 ps, worst hold slack 14.2 ps
   Corner fast after repair, new wires estimated: worst setup slack 285.1 ps, worst hold slack 10.0 ps

It changed 492 cells and 997 fill cells, touched 990 nets, and took the wires off 4,396 nets (the
touched ones and those of the 1,701 cells beside them). The earlier stages still take their
reference register before the tree is extracted, which matters only for the port paths that they
repair. That is left for the next full run.

ECO routing
-----------

The round's routing needed all three tries that it took, 16,280 s in all on 8 threads. The router
stopped with DRT-1231 twice, each time on a pin of a net that the round had left alone::

   try 1: [ERROR DRT-1231] Pin tap_store.memory.macro_high/rd_out[30] does not have access point
          (first pass, 70%, after 42 minutes)
   try 2: [ERROR DRT-1231] Pin filter_unit.filter.branch\[0\].filter_branch.sample_copy\[25\]$_DFF_P_/SI
          does not have access point (third pass, after 1 h 46 min)
   try 3: 0 violations after 8 passes (17581 1681 1128 70 13 12 12 0) in 1 h 56 min, peak 38.0 GB

The retry took the wires off the 477 nets of the two cells and routed them from their guides. The
net on ``rd_out[30]`` had its wire and no change. The database before routing holds a preferred
access point for every standard-cell pin apart from those of the changed cells, and none for any
of the 2,285 macro pins, also after ``pin_access`` on the whole design (15 minutes), so a missing
stored access point does not explain either stop. The cause is still not found. Each try routes
the whole die in its first two passes (about 40 minutes each on this machine), so a stop costs
about as much as the round.

Sign-off
--------

The final database, GDS and views were built from the routed round (``FLOW_ECO=1``), and
``signoff run signoff/trenchet_beq.toml -j 8 --out build/signoff/whole --record`` was started on
the final database and GDS while the views were still being written. Sign-off's extraction reads
every hold and slew check met, and setup at SS 0.8 ps short on one endpoint:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (sign-off)
     - Before the ECO (run r18)
     - After ECO round 1
     - Limit
   * - Setup, func, SS
     - -27.5 ps on 6 endpoints (-32.0 ps in all)
     - -0.8 ps on 1 endpoint (-0.8 ps in all)
     - 0
   * - Setup, func, TT / FF
     - +227.2 / +286.5 ps
     - +233.0 / +290.9 ps
     - 0
   * - Setup, shift, SS
     - +85.1 ps
     - +85.6 ps
     - 0
   * - Hold, both modes, SS / TT / FF
     - -22.8 / -16.1 / -9.7 ps
     - +18.2 / +14.0 / +9.5 ps
     - 0
   * - Slew at SS
     - 72 pins over, worst 355.5 ps
     - 0 pins over, worst 313.5 ps (``_118826_/A1``)
     - 320 ps

The one failing path as sign-off printed it::

   fail setup/func/SS: -0.000827 ns (at least 0), tap_store.crc_q[13]$_SDFF_PP1_/QN to
        acquire.rls.working_re[7][1]$_DFFE_PP_/D; 1 of 27750 endpoints miss, by 0.000827 ns in all

It runs through 13 gates from the tap store's CRC compare to the warm load of the RLS working
registers. Its launch register sits on the ungated branch of the tree at 463.3 ps, and the capture
register behind the acquisition gate at 400.5 ps, so the path gives up 63 ps of the cycle to skew.
The round had timed it inside its 15 ps setup margin with estimated wires. Its nets were among
those rerouted beside the changed cells, and the routed wires come out longer. ECO round 2, which
repairs on a fresh extraction of this database, is the next step (``FLOW_ECO=2``). It was not run,
because a round routes for about two hours on this machine.

The whole run passed every other check that had ended at the landing time: lock, rebuilt,
placement, size, structure, design, grid, bench, coverage, crossings, equiv, parasitics, corners,
lvs, power, macros, exceptions, constrained, clocks, sdc, gatesim, ir, routing, drc (2,074 s) and
mutants (2,108 s). The rtl check had not ended, and the run had not printed its verdict. The rtl
check passed when it was run alone on the database before the ECO (1,860 s).

The first sign-off pass read the eight rows for hold and slew as failures of their own ("nothing
fails under the pending row ... remove the row"), because the rows were written for the database
before the ECO. They were removed, and the setup row now gives -0.8 ps.

Mutants
-------

The mutants check passes with 4 survivors, the same as in run r18's first sign-off. Two of them were
studied with probes outside the repository, and no legal stimulus exposes either, so no test was
added for them:

* Survivor 108 holds bit 11 of counter 6 (``RLS_OVERRUNS``) at 0 in its upper byte's carry. The
  counter counts a tap swap that finds no RLS result since the burst's seed. The swap acts 1,563
  valid cycles after the burst starts, and the RLS, whose schedule is fixed, ended 1,227 to 1,244
  clocks after the start in every bench run. A bound monitor over all 12 bench runs saw 46 swaps
  and no overrun, with at least 336 valid cycles to spare. The next burst's seed comes at least
  1,584 valid cycles after the start, so it can't clear the result first. The counter therefore
  stays at 0, and the mutated adder is never enabled. The model never counts an overrun, and the
  bench holds the count to 0.
* Survivor 109 inverts the load condition of ``tap_store.warm_slot_q``. The register is read only
  on a warm grant, and the mutant holds a different slot there only if the sequencer's slot changes
  between the clock before the warm request and the grant. The descriptor checks keep burst starts
  at least 1,536 valid cycles apart, so the slot changes no sooner than 1,499 valid cycles after the
  request, and a warm request is granted within 21 clocks (one slot read of 11 clocks in progress
  and one write-back of 10). A bound monitor over the 12 bench runs saw 11 grants without a
  difference. A k-induction proof of depth 40 on the tap store alone, with the slot held from one
  clock before each request to 40 clocks after it, proved the grant bound and the two registers
  equal at every grant. The proof fails, as it should, when the slot may change 15 clocks after the
  request or in the clock before it. The proof and the monitor are not part of the repository.

The other two survivors are argued in run r13's record: the unit-gate reset term of review finding
19, and ``power_x[22]``, which the preamble power never reaches.

Own checks and views
--------------------

``make -k final-checks CHECKS_BUILD=build/checks_r18e`` on the final database: floorplan PASS (22
checks, utilization 55.05% with 14,439.8 um2 of cells, die 261.792 x 163.620 um at 1.6000:1), scan
shift PASS (17 chains, 13,291 flops), reset-x PASS (4 resets), Vt mix PASS (SLVT 15.00%, 14,266
cells). The idle-power and clock-tree checks had not ended at the landing time.

The LEF and the three Liberty files from ``make views`` were copied into ``views/``, and
``signoff run --only rebuilt`` passed on them. ``make check-views`` passed at SS, TT and FF, with the
largest differences from the block's own timing +39.4, +29.9 and +22.7 ps, all within 60 ps.
``make report-units`` was not run, so the picture colours cells by the unit in their names only.

.. image:: r18_eco.png
