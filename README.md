# Trenchet-BEQ

Trenchet-BEQ is the burst-mode polarization equalizer for one upstream subcarrier of a coherent PON
OLT receiver. It takes the chromatic-dispersion stage's output at two samples per symbol on both
polarizations, filters it with a 2x2 fractional-spaced filter of four complex sub-filters with three
taps each, and sends one symbol per polarization to carrier recovery for every valid cycle that
carries payload. Each burst is acquired in its own preamble (Stokes seed) and training sequence
(RLS) while its payload waits in a delay line, and delayed LMS tracks it during the payload. Tap sets
of 64 ONUs are kept for warm starts. The block is one flat level, `trenchet_beq`, in ASAP7 at
1.125 GHz (SS, 0.63 V, 100 C), with eight SRAM macros.

![Routed layout of run r18: registers coloured by the unit in their names, logic grey, fill left out, macros dark grey](runs/r18_final.png)

**The block is not signed off.** The whole sign-off run of run r18's final database had not printed
its verdict at the landing time: DRC and the rtl check were still running, and every other check
passed apart from setup, hold and slew, which fail and have rows in `signoff/pending`. Run r18 built commit 34d9033 from synthesis with `FLOW_THREADS=8`, and its final
database is the routed database without the timing ECO (`FLOW_ECO=0`), because detailed routing took
3 h 14 min and the ECO round would have ended after the landing time
(`runs/r18_without_eco.rst`). Sign-off therefore reads what the ECO repairs: setup at SS misses by
27.5 ps on 6 endpoints, hold misses by up to 22.8 ps on scan inputs, and 72 pins are over the slew
limit. Everything else passes. The ECO round of the same run was started beside sign-off and has not
been judged. The figures below come from run r18 at commit 34d9033 unless they name another run.

| Target | Required | Measured | Source |
|---|---|---|---|
| Compute clock, setup | 888 ps (1.125 GHz) at SS, slack at least 0 | -27.5 ps on 6 endpoints (-32.0 ps in all), `acquire.rls.op_issue[9]` to a MAC operand register through two gates on long wires; run r14 read -85.4 ps after its ECO | `signoff`, run r18 |
| Hold, both modes | slack at least 0 at every corner | -22.8 ps at SS, -16.1 ps at TT, -9.7 ps at FF, all on scan inputs (3 to 6 endpoints) | `signoff`, run r18 |
| Fabric clock and scan shift, setup | 2,000 ps and 10 ns | met | `signoff`, run r18 |
| Throughput | 1 symbol out per valid cycle with payload | 1.0 | bench, `workload` |
| Bit-exact to the model | no mismatch | 0 mismatches in 12 runs (18 tests) | bench |
| Gate-level simulation, equivalence | pass | pass | `signoff`, run r18 |
| Crossings | every crossing listed and proved | pass | `signoff`, run r18 |
| Mutants caught | 85% of all, 70% of control | pass; 4 survivors, among them the unit-gate reset term of review finding 19 | `signoff`, run r18 |
| Utilization and outline | 54%, 1.6:1, die at most 43,530 um2 | 54.92%; die 261.792 x 163.620 um, 1.6000:1, 42,834 um2 | `signoff` and `make check-floorplan`, run r18 |
| SLVT share | at most 25% of cells | 15.06% | `make check-vt-mix`, run r18 |
| Idle standard-cell power | at most 15% of full load | 14.1% | `make check-idle-power`, run r18 |
| Static IR drop | 2% per rail | pass | `signoff`, run r18 |
| Routing, DRC, LVS | clean | routing and LVS pass, 0 router violations; DRC had not ended at the landing time | `signoff`, run r18 |
| Slew and capacitance | 320 ps | 72 pins over, worst 355.5 ps at SS; capacitance passes | `signoff`, run r18 |
| Clock tree | port registers within 44.4 ps of the mean, clock slew 60 ps at TT | pass | `signoff`, run r18 |
| Ports | every port buffered | pass | `signoff`, run r18 |
| Hand-off views | committed LEF and Liberty equal to `make views` | pass | `signoff`, run r18 |
| Scan | 16 core chains and 1 fabric chain, each flushed | 17 chains, 13,291 flops flushed | `make check-scan-shift`, run r18 |
| Reset with no unknown control output | none unknown | none after 4 resets | `make check-reset-x`, run r18 |
| Equal to the RTL | every register proved | had not ended at the landing time; run r14 paired every register | `signoff`, run r18 |


## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table
with its tests (`doc/design_review.rst`), the bit-exact model, the full RTL at `TAPS = 3`, the
testbench with its 12 runs, the constraints of both modes, the integration guide
(`doc/integration.rst`) and the note on the Vt mix and idle power (`doc/vt_power.rst`), and the flow
from synthesis to GDS with the hand-off views (`make views`, checked by `make check-views`, with the
LEF and Liberty committed in `views/`, rebuilt from run r18). In run r18 everything that the
timing ECO does not repair passes, and the project's own checks pass on the final database.

Open:
- Setup at SS misses by 27.5 ps on 6 endpoints in run r18 (row in `signoff/pending`), on a final
  database without the ECO round. The worst path, `acquire.rls.op_issue[9]` to
  `acquire.rls.mac.a_re_0[14]`, loses its time in its last two gates, which drive long routed wires
  at slews of 191 and 289 ps. The queue gate enables (9420d12) no longer appear among the misses.
  Attempts on setup at SS: r13 -120.5 ps, r14 -85.4 ps after its ECO, r16 -36.0 ps and r18 -27.5 ps
  before theirs.
- Hold misses by 22.8 ps at SS, 16.1 ps at TT and 9.7 ps at FF on 3 to 6 scan-input endpoints, and
  72 pins are over the slew limit (rows in `signoff/pending`). The flow repairs scan hops to 5 ps on
  estimates, and sign-off's extraction reads them up to 15 ps worse. Both are what the ECO round
  repairs on sign-off's extraction, and run r18's round has not been judged.
- Hold is repaired in two steps at every stage that repairs it, functional endpoints first and then
  the scan hops with 5 ps of margin. Run r18's global-route database holds 2,290 hold cells
  (233.3 um2), against 2,125 in run r17 and 2,860 for one margin of 15 ps (run r15).
- The cell count is well above the plan's 50,000. `TAPS` stays at 3 as the plan requires, and
  `doc/plan.rst` gives the corrected size.
- The RLS keeps the inverse correlation as two 3x3 blocks (`doc/design_review.rst`, finding 5), and
  the unit-gate reset term is guarded only by the four-state check (finding 19).
- `make check-clock-tree` times the final database on placement estimates, because no SPEF is given
  to it. Sign-off's clock figures come from extracted wires.
- The views' Liberty models read up to 39.2 ps more slack at the ports than the block's own timing
  (run r18; 36.4 ps in run r14), because `write_timing_model` leaves out the derates, so `make check-views` allows 60 ps.
- Release 1.0 waits for a whole sign-off run of a final database that took the ECO, so no tag is set.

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
