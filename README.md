# Trenchet-BEQ

Trenchet-BEQ is the burst-mode polarization equalizer for one upstream subcarrier of a coherent PON
OLT receiver. It takes the chromatic-dispersion stage's output at two samples per symbol on both
polarizations, filters it with a 2x2 fractional-spaced filter of four complex sub-filters with three
taps each, and sends one symbol per polarization to carrier recovery for every valid cycle that
carries payload. Each burst is acquired in its own preamble (Stokes seed) and training sequence
(RLS) while its payload waits in a delay line, and delayed LMS tracks it during the payload. Tap sets
of 64 ONUs are kept for warm starts. The block is one flat level, `trenchet_beq`, in ASAP7 at
1.125 GHz (SS, 0.63 V, 100 C), with eight SRAM macros.

![Routed layout of run r14: each cell coloured by the unit that it feeds, fill left out, macros grey](runs/r14_final.png)

**The block is not signed off.** The whole sign-off run of run r14's final database printed
`SIGNOFF OPEN trenchet_beq (not signed off): 28 passed; open: slack`. Every check passes apart from
setup at SS, which misses by 85.4 ps on 7 endpoints of one path in the RLS
(`runs/r14_eco_estimates.rst`). Run r14 took run r13's routed database and ran the timing ECO again
with the nets that it changes estimated from their placement, which closed hold, slew and the
committed views. The figures below come from commit f6fce16 (RTL and flow of run r13 up to detailed
routing, ECO of commit a505024), with the final database taken from the first ECO round
(`FLOW_ECO=1`) and built with `FLOW_THREADS=8`. The RTL on main has since registered the RLS operand
selects one stage earlier (07ab48c) at the cause of that miss, and has taken the push off the
queue entries' clock-gate enables (9420d12) at the cause of the worst path that run r16 found. Runs
r16 and r17 took the registered selects through detailed routing, but neither reached sign-off
(`runs/r16_selects_through_eco.rst`, `runs/r17_hold_by_kind.rst`), so no figure below comes from
them.

| Target | Required | Measured | Source |
|---|---|---|---|
| Compute clock, setup | 888 ps (1.125 GHz) at SS, slack at least 0 | -85.4 ps on 7 endpoints (-357.8 ps in all), the RLS operation-kind decode | `signoff`, run r14 |
| Hold, both modes | slack at least 0 at every corner | met, worst +2.0 ps at FF | `signoff`, run r14 |
| Fabric clock and scan shift, setup | 2,000 ps and 10 ns | met | `signoff`, run r14 |
| Throughput | 1 symbol out per valid cycle with payload | 1.0 | bench, `workload` |
| Bit-exact to the model | no mismatch | 0 mismatches in 12 runs (18 tests) | bench |
| Gate-level simulation, equivalence | pass | pass | `signoff`, run r14 |
| Crossings | every crossing listed and proved | pass | `signoff`, run r14 |
| Mutants caught | 85% of all, 70% of control | 90% of all, 90% of control; survivors argued in `runs/r13_closure_pass.rst` | `signoff`, run r14 |
| Utilization and outline | 54%, 1.6:1, die at most 43,530 um2 | 55.4% routed; die 261.792 x 163.620 um, 1.6000:1, 42,834 um2 | `signoff` and `make check-floorplan`, run r14 |
| SLVT share | at most 25% of cells | 15.25% | `make check-vt-mix`, run r14 |
| Idle standard-cell power | at most 15% of full load | 13.5% | `make check-idle-power`, run r14 |
| Static IR drop | 2% per rail | 1.06% | `signoff`, run r14 |
| Routing, DRC, LVS | clean | clean (0 violations after detailed routing and after the ECO) | `signoff`, run r14 |
| Slew and capacitance | 320 ps | pass | `signoff`, run r14 |
| Clock tree | port registers within 44.4 ps of the mean, clock slew 60 ps at TT | pass (22.7 ps, 55.5 ps) | `signoff`, run r14 |
| Ports | every port buffered | pass | `signoff`, run r14 |
| Hand-off views | committed LEF and Liberty equal to `make views` | pass | `signoff`, run r14 |
| Scan | 16 core chains and 1 fabric chain, each flushed | 17 chains, 13,276 flops flushed | `make check-scan-shift`, run r14 |
| Reset with no unknown control output | none unknown | none after 4 resets | `make check-reset-x`, run r14 |
| Equal to the RTL | every register proved | every register paired | `signoff`, run r14 |


## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table
with its tests (`doc/design_review.rst`), the bit-exact model, the full RTL at `TAPS = 3`, the
testbench with its 12 runs, the constraints of both modes, the integration guide
(`doc/integration.rst`) and the note on the Vt mix and idle power (`doc/vt_power.rst`), and the flow
from synthesis to GDS with the hand-off views (`make views`, checked by `make check-views`, with the
LEF and Liberty committed in `views/`). In run r14 hold at every corner, slew and the views closed,
and the project's own checks pass on the final database.

Open:
- Setup at SS misses by 85.4 ps on 7 endpoints in run r14, from `acquire.rls.op_issue` through the
  operation-kind decode and its buffer trees into the MAC operand registers (row in
  `signoff/pending`). The registered operand selects (07ab48c) remove that path. In run r16 the ECO
  read sign-off's extraction of the routed database before its repair at -36.0 ps on 72 endpoints,
  with no path from `op_issue` among them. The worst was the enable of a pending-queue entry's clock
  gate, which is clocked early in the tree, and main now loads the queue's free entry every cycle
  so that push no longer reaches that enable (9420d12, bench and mutants pass, not laid out). The
  ECO's repair to +15.2 ps on estimates was cut off with the machine during its routing, and run
  r17 was built without the ECO, so neither has been signed off.
- Hold is now repaired in two steps at every stage that repairs it, functional endpoints first and
  then the scan hops with 5 ps of margin. Run r17 took 2,125 hold buffers against 2,860 for one
  margin of 15 ps (run r15) and 4,015 when only the tree stage took two steps (run r16). The smaller
  margin has not been through sign-off's extraction yet.
- The cell count is well above the plan's 50,000. `TAPS` stays at 3 as the plan requires, and
  `doc/plan.rst` gives the corrected size.
- The RLS keeps the inverse correlation as two 3x3 blocks (`doc/design_review.rst`, finding 5), and
  the unit-gate reset term is guarded only by the four-state check (finding 19).
- `make check-clock-tree` times the final database on placement estimates, because no SPEF is given
  to it. Sign-off's clock figures come from extracted wires.
- The views' Liberty models read up to 36.4 ps more slack at the ports than the block's own timing
  (run r14), because `write_timing_model` leaves out the derates, so `make check-views` allows 60 ps.
- Release 1.0 waits for SIGNOFF PASS, so no release run has been made and no tag set.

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
