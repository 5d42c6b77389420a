# Trenchet-BEQ

Trenchet-BEQ is the burst-mode polarization equalizer for one upstream subcarrier of a coherent PON
OLT receiver. It takes the chromatic-dispersion stage's output at two samples per symbol on both
polarizations, filters it with a 2x2 fractional-spaced filter of four complex sub-filters with three
taps each, and sends one symbol per polarization to carrier recovery for every valid cycle that
carries payload. Each burst is acquired in its own preamble (Stokes seed) and training sequence
(RLS) while its payload waits in a delay line, and delayed LMS tracks it during the payload. Tap sets
of 64 ONUs are kept for warm starts. The block is one flat level, `trenchet_beq`, in ASAP7 at
1.125 GHz (SS, 0.63 V, 100 C), with eight SRAM macros.

![Routed layout of run r18 after ECO round 1: registers coloured by the unit in their names, logic grey, fill left out, macros dark grey](runs/r18_eco.png)

**The block is not signed off.** Setup at SS misses by 0.8 ps on one endpoint, and every other
timing, slew and hold check passes. The figures below come from run r18 after ECO round 1
(`runs/r18_eco.rst`): run r18 built commit 34d9033 from synthesis with `FLOW_THREADS=8` to a
routed database, and the flow of commit 5eabb0c took that database through ECO round 1 into the
final database (`FLOW_ECO=1`). The whole sign-off run of that database is described under
Sign-off verdict below. Figures that name another run come from that run.

| Target | Required | Measured | Source |
|---|---|---|---|
| Compute clock, setup | 888 ps (1.125 GHz) at SS, slack at least 0 | -0.8 ps on 1 endpoint, `tap_store.crc_q[13]` to `acquire.rls.working_re[7][1]`; -27.5 ps before the ECO | `signoff`, run r18 after ECO round 1 |
| Hold, both modes | slack at least 0 at every corner | +18.2 ps at SS, +14.0 ps at TT, +9.5 ps at FF | `signoff`, run r18 after ECO round 1 |
| Fabric clock and scan shift, setup | 2,000 ps and 10 ns | met | `signoff`, run r18 after ECO round 1 |
| Throughput | 1 symbol out per valid cycle with payload | 1.0 | bench, `workload` |
| Bit-exact to the model | no mismatch | 0 mismatches in 12 runs (18 tests) | bench |
| Gate-level simulation, equivalence | pass | pass | `signoff`, run r18 after ECO round 1 |
| Crossings | every crossing listed and proved | pass | `signoff`, run r18 after ECO round 1 |
| Mutants caught | 85% of all, 70% of control | pass; 4 survivors, none of which a legal stimulus exposes (`runs/r18_eco.rst`) | `signoff`, run r18 after ECO round 1 |
| Utilization and outline | 54%, 1.6:1, die at most 43,530 um2 | 55.05%; die 261.792 x 163.620 um, 1.6000:1, 42,834 um2 | `signoff` and `make check-floorplan`, run r18 after ECO round 1 |
| SLVT share | at most 25% of cells | 15.00% | `make check-vt-mix`, run r18 after ECO round 1 |
| Idle standard-cell power | at most 15% of full load | 14.1% before the ECO | `make check-idle-power`, run r18 |
| Static IR drop | 2% per rail | pass | `signoff`, run r18 after ECO round 1 |
| Routing, DRC, LVS | clean | pass, 0 router violations | `signoff`, run r18 after ECO round 1 |
| Slew and capacitance | 320 ps | pass, worst 313.5 ps at SS | `signoff`, run r18 after ECO round 1 |
| Clock tree | port registers within 44.4 ps of the mean, clock slew 60 ps at TT | pass | `signoff`, run r18 after ECO round 1 |
| Ports | every port buffered | pass | `signoff`, run r18 after ECO round 1 |
| Hand-off views | committed LEF and Liberty equal to `make views` | pass; `make check-views` within 39.4 ps at SS, TT and FF | `signoff --only rebuilt` and `make check-views`, run r18 after ECO round 1 |
| Scan | 16 core chains and 1 fabric chain, each flushed | 17 chains, 13,291 flops flushed | `make check-scan-shift`, run r18 after ECO round 1 |
| Reset with no unknown control output | none unknown | none after 4 resets | `make check-reset-x`, run r18 after ECO round 1 |
| Equal to the RTL | every register proved | pass (13,283 of 13,371 next states proved, 88 compare points on random cycles), run alone on the database before the ECO | `signoff --only rtl`, run r18 |


## Sign-off verdict

The whole run on the final database after ECO round 1 (`signoff run signoff/trenchet_beq.toml -j 8
--out build/signoff/whole --record`) started with the pending rows written for the database before
the ECO. Every check that had ended at the landing time passed (lock, rebuilt, placement, size,
structure, design, grid, bench, coverage, crossings, equiv, parasitics, corners, lvs, power, macros,
exceptions, constrained, clocks, sdc, gatesim, ir, routing, drc and mutants) apart from electrical and
slack, which failed on the eight stale rows for hold and slew ("nothing fails under the pending row")
and on the setup miss. The rtl check had not ended, and the run had not printed its verdict. With the
rows renewed, `signoff run signoff/trenchet_beq.toml --only slack,electrical -j 4 --out
build/signoff/timing_r18e` printed:

```
PASS  electrical   13 of 13 items passed, 511 s
OPEN  slack        35 of 36 items passed, 513 s
```

so the whole run of this database, repeated with the renewed rows, can at best read SIGNOFF OPEN on
the one setup row.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table
with its tests (`doc/design_review.rst`), the bit-exact model, the full RTL at `TAPS = 3`, the
testbench with its 12 runs, the constraints of both modes, the integration guide
(`doc/integration.rst`) and the note on the Vt mix and idle power (`doc/vt_power.rst`), and the flow
from synthesis to GDS with the hand-off views (`make views`, checked by `make check-views`, with the
LEF and Liberty committed in `views/`, rebuilt from run r18 after ECO round 1). After that round
every sign-off check that has ended passes apart from one setup endpoint at SS.

Open:
- Setup at SS misses by 0.8 ps on one endpoint after ECO round 1 (row in `signoff/pending`), a path
  of 13 gates from the tap store's CRC compare to the warm load of the RLS working registers, which
  launches 63 ps later than its capture register is clocked. The round had timed it inside its
  15 ps margin on estimated wires. ECO round 2 on the fresh extraction (`FLOW_ECO=2`) is the next
  step. Attempts on setup at SS: r13 -120.5 ps, r14 -85.4 ps after its ECO, r16 -36.0 ps and r18
  -27.5 ps before theirs, and r18 -0.8 ps after ECO round 1.
- The ECO's routing stops with DRT-1231 on pins of nets that it did not touch, and the retry that
  clears the pin's cell took three tries (4 h 31 min) in run r18. The cause is not found.
- Detailed routing takes 3 h 14 min on this machine and an ECO round about two hours, so a rebuild
  from synthesis with its ECO rounds and the whole sign-off run does not fit one working session.
- The earlier stages of the flow read their constraints before the clock tree is extracted, so the
  port budgets that they repair against refer to a register chosen on other arrivals. Only the ECO
  reads sign-off's extraction first (5eabb0c).
- The cell count is well above the plan's 50,000. `TAPS` stays at 3 as the plan requires, and
  `doc/plan.rst` gives the corrected size.
- The RLS keeps the inverse correlation as two 3x3 blocks (`doc/design_review.rst`, finding 5), and
  the unit-gate reset term is guarded only by the four-state check (finding 19).
- `make check-clock-tree` times the final database on placement estimates, because no SPEF is given
  to it. Sign-off's clock figures come from extracted wires.
- The views' Liberty models read up to 39.4 ps more slack at the ports than the block's own timing
  (run r18 after ECO round 1; 36.4 ps in run r14), because `write_timing_model` leaves out the
  derates, so `make check-views` allows 60 ps.
- Release 1.0 waits for SIGNOFF PASS, so no tag is set.

## RTL freeze

The RTL is frozen at commit c944c41, the RTL of run r12. Later changes need a reason from a report,
a review or a failing test, named in the commit. Since then the slack report of run r12 admitted the
registered read select of the configuration registers (bb68744), and the slack report of run r14 the
registered RLS operand selects (07ab48c), and the slack that run r16's ECO read on sign-off's
extraction the queue entries' clock-gate enables without push (9420d12). The freeze of commit 4961335 admitted, on reports,
the handshakes that follow the synchronized resets (2b744ee, the crossings report of run r10 and
review finding 20), the acquisition samples held still between bursts (f588bc7 and a4be7a3, the
idle-power report of run r10), and the acquisition's own copy of the sample port (c944c41, the slack
report of run r11).

## Building

You need the tools of this machine's image: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`, which
also brings the ASAP7 kit), Yosys, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`, for the layout pictures), Python 3 with NumPy, and the sign-off command `signoff`,
which judges the design and is required.

| Command | What it does |
|---|---|
| `make -j2 ci` | The test command: bench and mutants beside the flow to placement, then `signoff run --early` and the floorplan check with its bad inputs |
| `make bench`, `make mutants` | Sign-off items on the RTL |
| `make cases`, `make model-test` | Regenerates `tests/cases/` from the model, and runs the model's own tests |
| `make synth`, `floorplan`, `macros`, `pins`, `pdn`, `taps`, `scan_swap`, `place_global`, `scan_stitch`, `place`, `report`, `cts`, `route_global`, `route_detail`, `final`, `gds` | One flow stage and the stages before it |
| `make eco` | The timing ECO, up to three rounds: each takes its database through the final stage into `prefinalN/`, has sign-off extract it at SS, TT and FF, repairs on that extraction with the changed nets estimated from their placement, legalizes only new and resized cells, sizes up clock drivers over 55 ps at TT, and routes the touched nets and those of the cells beside them (`flow/eco_route`, which still clears the cells of a pin that the router finds without access and tries again). A round that finds nothing to repair passes its database on. `FLOW_ECO` (default 1) names the round that `final` takes, 0 the routed database |
| `make eco_vt` (inside `final`) | The Vt swap after the last ECO round: sign-off's extraction of its routed result, then cells on paths with less than 5 ps of setup at SS swapped for the SLVT flavour of their own size, which keeps every pin shape and wire, so nothing is routed again; a swap that leaves less than 5 ps of hold at any corner is undone (`flow/eco_vt.tcl`) |
| `make views` | Hand-off views under `build/views/`: GDS, abstract LEF, netlists, sign-off's SPEF of each corner, one Liberty model a corner, and stand-alone constraints for each mode and corner |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `check-scan-shift`, `check-reset-x`, `check-vt-mix`, `check-idle-power`, `check-clock-tree`, `check-views`, `check-selftest` | The project's own checks, and all of them against bad inputs |
| `make report-units` | Cells, Vt mix and the standard-cell power of both workload windows by unit, on the final database |
| `make final-checks` | The project's own checks on the final database and netlist |
| `make picture` | The layout picture of a database (`PICTURE_DB`) |
| `make signoff` | Every stage to GDS and the views, the whole sign-off run, then `final-checks` |

Each stage writes its database under `build/flow/` and runs again only when the content of its
inputs changes. `build/` may be a link to a scratch disk. The flow runs on 8 threads
(`FLOW_THREADS`), and its results repeat at a fixed thread count. `runs/` holds the run table
(`runs/runs.csv`) and a record of each run that decided something.
