# Trenchet-BEQ

Trenchet-BEQ is the burst-mode polarization equalizer for one upstream subcarrier of a coherent PON
OLT receiver. It takes the chromatic-dispersion stage's output at two samples per symbol on both
polarizations, filters it with a 2x2 fractional-spaced filter of four complex sub-filters with three
taps each, and sends one symbol per polarization to carrier recovery for every valid cycle that
carries payload. Each burst is acquired in its own preamble (Stokes seed) and training sequence
(RLS) while its payload waits in a delay line, and delayed LMS tracks it during the payload. Tap sets
of 64 ONUs are kept for warm starts. The block is one flat level, `trenchet_beq`, in ASAP7 at
1.125 GHz (SS, 0.63 V, 100 C), with eight SRAM macros.

![Routed layout of run r10: cells coloured by unit, fill left out, macros grey](runs/r10_final.png)

**The block is not signed off.** Its first full pass, run r10, went from synthesis through the clock
tree, routing, fill and GDS to a whole sign-off run in the modes func and shift at SS, TT and FF.
That run ended SIGNOFF FAIL, because the pending list still held the rows written before the layout
existed, and a row under a check that passes fails that check. A second whole run on the same
layout, with the rows renewed, passed 20 checks and ended SIGNOFF FAIL on rtl and crossings only,
whose rows were added while it ran; routing, ir, drc, lvs, slack and electrical stood open. A
later `signoff run --only crossings` reads OPEN. The rtl row has not yet been read by a run of its
own, which takes 48 minutes. The figures below come from commit e82a3d1 (RTL, constraints and flow) with the sign-off
configuration of f138931, built with `FLOW_THREADS=8`. The RTL is frozen as it stands since commit 4961335 (see RTL freeze).

| Target | Required | Measured | Source |
|---|---|---|---|
| Compute clock, setup | 888 ps (1.125 GHz) at SS, slack at least 0 | -51.8 ps worst on 60 endpoints (-764 ps in all) | `signoff`, run r10 |
| Hold, both modes | slack at least 0 at every corner | -29.2 ps worst at FF on 7 SRAM data inputs | `signoff`, run r10 |
| Fabric clock and scan shift, setup | 2,000 ps and 10 ns | met | `signoff`, run r10 |
| Throughput | 1 symbol out per valid cycle with payload | 1.0 | bench, `workload` |
| Bit-exact to the model | no mismatch | 0 mismatches in 12 runs | bench |
| RLS within the delay line | no overrun | 0 overruns | bench, `workload` |
| Gate-level simulation, equivalence | pass on the synthesized and final netlists | pass | `signoff`, run r10 |
| Coverage | 90% of lines and branches | pass (99.0% and 97.6% on f46b33f) | `signoff`, run r10 |
| Mutants caught | 85% of all, 70% of control | 27 of 30 (90%), 17 of 20 (85%) | `signoff`, run r10 |
| Cell count | about 50,000 placed (plan before synthesis) | 88,522 synthesized, 94,880 placed (r05); 99,307 in the final database | `signoff`, run r10 |
| Utilization and outline | 54%, 1.6:1 | 55.9% routed (cells, taps and macros), 254.9 x 159.3 um | `make check-floorplan`, run r10 |
| SLVT share | at most 25% of cells | 14.4% | `make check-vt-mix`, run r10 |
| Idle standard-cell power | at most 15% of full load | 16.5% (8.25 of 49.8 mW at TT) | `make check-idle-power`, run r10 |
| Power on the workload | none set | 92.9 mW at TT over the workload's 10.9 us, 41.4 mW of it the SRAMs' stated figures | `signoff`, run r10 |
| Static IR drop | 2% per rail | 6.84% VDD, 4.48% VSS, at the RLS register files | `signoff`, run r10 |
| Routing, DRC, LVS | clean | 5 M7 shorts to the grid; 6,849 V6 and 21 M7 width markers in the grid's via stacks | `signoff`, run r10 |
| Scan | 16 core chains and 1 fabric chain, each flushed | 17 chains, 13,237 flops flushed on the final netlist | `make check-scan-shift`, run r10 |
| Reset with no unknown control output | none unknown | none after 4 resets, final netlist | `make check-reset-x`, run r10 |
| Clock tree | built, every register clocked | both trees complete at SS and FF; 425 ps mean latency, 190 ps skew, port registers within 41.7 ps of the mean (limit 44), 47 ps clock slew | `make check-clock-tree` and `signoff`, run r10 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table
with its tests (`doc/design_review.rst`), the bit-exact model, the full RTL at `TAPS = 3`, the
testbench with its twelve runs, the constraints of both modes, and the flow from synthesis to GDS:
floorplan, macro row, pins, supply grid, taps, scan chains, placement, the clock tree from its
written plan (`doc/plan.rst`, Clock tree), global and detailed routing, fill, GDS and the hand-off
views. Sign-off passes the bench, coverage, mutants, gate-level simulation, equivalence, structure,
placement, macros, grid, antenna, power, corners, parasitics, clocks, sdc, constrained and
exceptions, and the project's floorplan, scan shift, four-state reset, Vt and clock-tree checks
pass on the final database.

Open, each with its row in `signoff/pending`:
- Setup misses by 51.8 ps at SS and hold by 29.2 ps at FF, and 347 pins break the 320 ps slew limit.
  The flow's own timing of the extracted wires read +56.9 ps setup, so it had nothing left to
  repair. The timing ECO stage (`make eco`, `flow/eco.tcl`) is written for this and has not run.
- 22 ports reach logic without a buffer, because the flow never buffers its ports.
- Five M7 signal wires short to VDD or VSS over the tap store, where the grid's via stacks from the
  SRAM pins pass M7. They fail routing and LVS.
- DRC: the grid's M2 to M9 via stacks break V6 spacing and, at the macro row's top edge, the maximum
  M7 width. Both need a change to `flow/pdn.tcl`, so the flow runs again from the grid.
- Static drop: 6.84% on VDD and 4.48% on VSS at the two RLS register files, against 2%. Their M4
  supply bars run parallel to the M8 straps and meet the grid only where an M9 strap crosses the
  6.08 um macro.
- Idle power: 16.5% of full load, against 15%. The idle window keeps the delay line, the input stage
  and the tree above the unit gates running, as the plan intends, and that alone is above the limit.
- Crossings: the FIFO pointers, the FIFO words and the reset ports are now listed in
  `signoff/trenchet_beq.toml`. The pointers and words pass. The reset entry fails, because the raw
  `fab_rst_n` reaches 42 fabric registers through the reset gating of `ctl_out_valid` (review
  finding 20), which needs an RTL change.
- The cell count is well above the plan's 50,000. `TAPS` stays at 3 as the plan requires, and
  `doc/plan.rst` gives the corrected size.
- The RLS keeps the inverse correlation as two 3x3 blocks, so its taps stay further from the full
  least-squares solution than a 6x6 recursion would (`doc/plan.rst`, RLS). LMS settles every burst
  with signal within 100 payload symbols in the tests.
- The reset ports gate `ctl_in_ready` and `ctl_out_valid` without a register (review finding 20).
- The floorplan check reads the flow's routing-layer settings as a whole, so one routing stage
  without a setting passes while another stage sets the layers. Its bad input now drops the
  setting from every routing stage.
- `make check-clock-tree` times the final database on placement estimates, because no SPEF is given
  to it. Sign-off's clock figures come from extracted wires.

## RTL freeze

The RTL is frozen as it stands since commit 4961335, the last change to `rtl/` and the RTL that run
r10 built. A later
change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit. The
idle-power miss is such a report: meeting 15% needs more clock gating, which is an RTL change.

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
| `make eco` | The timing ECO on the routed database (written, not yet run, and not yet ahead of `final`) |
| `make views` | Hand-off views under `build/views/`: abstract LEF, SPEF, netlists, constraints and one Liberty model a corner |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `check-scan-shift`, `check-reset-x`, `check-vt-mix`, `check-idle-power`, `check-clock-tree`, `check-selftest` | The project's own checks, and all of them against bad inputs |
| `make final-checks` | The project's own checks on the final database and netlist |
| `make picture` | The layout picture of a database (`PICTURE_DB`) |
| `make signoff` | Every stage to GDS, the whole sign-off run, then `final-checks` |

Each stage writes its database under `build/flow/` and runs again only when the content of its
inputs changes. `build/` may be a link to a scratch disk. The flow runs on 8 threads
(`FLOW_THREADS`), and its results repeat at a fixed thread count. `runs/` holds the run table
(`runs/runs.csv`) and a record of each run that decided something.
