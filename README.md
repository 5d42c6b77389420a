# Trenchet-BEQ

Trenchet-BEQ is the burst-mode polarization equalizer for one upstream subcarrier of a coherent PON
OLT receiver. It takes the chromatic-dispersion stage's output at two samples per symbol on both
polarizations, filters it with a 2x2 fractional-spaced filter of four complex sub-filters with three
taps each, and sends one symbol per polarization to carrier recovery for every valid cycle that
carries payload. Each burst is acquired in its own preamble (Stokes seed) and training sequence
(RLS) while its payload waits in a delay line, and delayed LMS tracks it during the payload. Tap sets
of 64 ONUs are kept for warm starts. The block is one flat level, `trenchet_beq`, in ASAP7 at
1.125 GHz (SS, 0.63 V, 100 C), with eight SRAM macros.

![Placed layout of run r05: flops coloured by unit, macros grey](runs/r05_placed.png)

**The block is not signed off.** It has been carried through synthesis and detailed placement with
ideal clocks. Clock tree, routing, GDS and a whole sign-off run come next. The figures below come from
commit 48600d3 (RTL, constraints and flow); each names the run or check that produced it.

| Target | Required | Measured | Source |
|---|---|---|---|
| Compute clock, setup at SS | 888 ps (1.125 GHz), slack at least 0 | -8.0 ps worst, -18.6 ps total, after placement with ideal clocks | run r05 |
| Fabric clock, setup at SS | 2,000 ps (500 MHz), slack at least 0 | +410 ps worst | run r05 |
| Scan shift, setup at SS | 10 ns (100 MHz) | +68.6 ps worst | run r05 |
| Throughput | 1 symbol out per valid cycle with payload | 1.0 | bench, `workload` |
| Bit-exact to the model | no mismatch | 0 mismatches in 11 runs | bench |
| RLS within the delay line | no overrun | 0 overruns, RLS done at t0+1,226 of t0+1,400 | bench, `workload` |
| Cell count | about 50,000 placed (plan before synthesis) | 88,522 synthesized, 94,880 placed | run r05 |
| Utilization and outline | 54%, 1.6:1 | 52.5% after placement (53.7% planned), 254.9 x 159.3 um, 1.6:1 | run r05, `make check-floorplan` |
| SLVT share | at most 25% of cells | 15.4% | run r05, `make check-vt-mix` |
| Mutants caught | 85% of all, 70% of control | 27 of 30 (90%), 16 of 20 (80%) | `make mutants` on 2bd9f09 |
| Coverage | 90% of lines and branches | 99.0% of lines, 97.6% of branches | `signoff run --only coverage` |
| Reset with no unknown control output | none unknown | none after 4 resets | `make check-reset-x` |
| Static IR drop | 2% per rail | not measured yet | needs the routed design |
| Idle standard-cell power | at most 15% of full load | not measured yet | needs the routed design |
| Hold, clock skew, DRC, LVS | clean | not run yet | needs the routed design |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table
with its tests (`doc/design_review.rst`), the bit-exact model, the full RTL at `TAPS = 3`, the
testbench with its eleven runs, the mutant check, the constraints of both modes, and the flow from
synthesis to detailed placement with its floorplan, macro row, pins, supply grid, taps and scan
chains. `signoff run --early` passes on the placed database, and the floorplan, scan shift,
four-state reset and Vt checks pass.

Open:
- Setup after placement: the worst slack is -8.0 ps after placement with ideal clocks (run r05), inside the trial target of -44 ps but not yet 0. Sign-off judges it after the tree and routing.
- The cell count is well above the plan's 50,000. `TAPS` stays at 3 as the plan requires, and
  `doc/plan.rst` gives the corrected size.
- Clock tree, routing, GDS, hand-off views and the whole sign-off run, with hold, power, IR drop,
  DRC and LVS. A first clock tree (run r06, outside CI) reached -8.7 ps setup and +10 ps hold after
  repair, with about 510 ps of insertion and the unit clock gates 400 ps ahead of their registers,
  so the full pass needs a written clock plan. A first global route of that database (run r07)
  found no overflow at 20.7% usage, -204.5 ps setup, and `scan_en` unbuffered to its 13,281 pins. Every sign-off check that cannot pass yet stands in `signoff/pending`, and
  `check-idle-power`, `check-clock-tree` and the scan shift on the final netlist wait for the routed
  design.
- The RLS keeps the inverse correlation as two 3x3 blocks, so its taps stay further from the full
  least-squares solution than a 6x6 recursion would (`doc/plan.rst`, RLS). LMS settles every burst
  with signal within 100 payload symbols in the tests.
- The reset ports gate `ctl_in_ready` and `ctl_out_valid` without a register (review finding 20).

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
| `make synth`, `floorplan`, `macros`, `pins`, `pdn`, `taps`, `scan_swap`, `place_global`, `scan_stitch`, `place`, `report`, `cts`, `route_global` | One flow stage and the stages before it |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `check-scan-shift`, `check-reset-x`, `check-vt-mix`, `check-selftest` | The project's own checks, and all of them against bad inputs |
| `make signoff` | Every stage, then the whole sign-off run |

Each stage writes its database under `build/flow/` and runs again only when the content of its
inputs changes. `build/` may be a link to a scratch disk. The flow runs on 8 threads
(`FLOW_THREADS`), and its results repeat at a fixed thread count. `runs/` holds the run table
(`runs/runs.csv`) and a record of each run that decided something.
