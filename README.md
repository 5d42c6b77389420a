# Trenchet-BEQ

Trenchet-BEQ is the burst-mode polarization equalizer for one upstream subcarrier of a coherent PON
OLT receiver. It takes the chromatic-dispersion stage's output at two samples per symbol on both
polarizations, filters it with a 2x2 fractional-spaced filter of four complex sub-filters with three
taps each, and sends one symbol per polarization to carrier recovery for every valid cycle that
carries payload. Each burst is acquired in its own preamble (Stokes seed) and training sequence
(RLS) while its payload waits in a delay line, and delayed LMS tracks it during the payload. Tap sets
of 64 ONUs are kept for warm starts. The block is one flat level, `trenchet_beq`, in ASAP7 at
1.125 GHz (SS, 0.63 V, 100 C), with eight SRAM macros.

![Routed layout of run r11: cells coloured by unit, fill left out, macros grey](runs/r11_final.png)

**The block is not signed off.** Run r11, the second full pass, rebuilt it from synthesis with the
changes that run r10's misses called for (`runs/r11_second_pass.rst`). Detailed routing ended with no
violation. The timing ECO on sign-off's extraction repaired setup from -86.7 to -38.5 ps and hold
to +8.0 ps, but its routing had not finished when the whole sign-off run had to start, so that run
judged the routed database before the ECO (`signoff run ... -D final=build/flow/run3/prefinal`).
The whole run passed 23 checks (drc, lvs, routing, crossings, equiv, gatesim and mutants among them) and read OPEN on electrical and rtl. It failed slack, clocks and ir, on rows that the run's own findings then renewed, and a `signoff run --only slack,clocks,ir,electrical` with those rows and the shift-mode reset bound in `constraints/shift.sdc` reads OPEN on all four.
The figures below come from commit 3c055b6, built with `FLOW_THREADS=8`, unless a row names run r10.

| Target | Required | Measured | Source |
|---|---|---|---|
| Compute clock, setup | 888 ps (1.125 GHz) at SS, slack at least 0 | -86.7 ps on 85 endpoints (-2,379 ps in all), the Stokes products; -38.5 ps after the ECO's repair, not routed | `signoff`, run r11 |
| Hold, both modes | slack at least 0 at every corner | -2.5 ps at FF on 1 SRAM input | `signoff`, run r11 |
| Fabric clock and scan shift, setup | 2,000 ps and 10 ns | met, with the reset bypass bounded in shift mode | `signoff --only slack`, run r11 |
| Throughput | 1 symbol out per valid cycle with payload | 1.0 | bench, `workload` |
| Bit-exact to the model | no mismatch | 0 mismatches in 16 runs | bench |
| Gate-level simulation, equivalence, crossings | pass | pass | `signoff`, run r11 |
| Mutants caught | 85% of all, 70% of control | pass | `signoff`, run r11 |
| Utilization and outline | 54%, 1.6:1 | 55.8% routed (cells, taps and macros) | `make check-floorplan`, run r11 |
| SLVT share | at most 25% of cells | 16.3% | `make check-vt-mix`, run r11 |
| Idle standard-cell power | at most 15% of full load | 13.0% | `make check-idle-power`, run r11 |
| Static IR drop | 2% per rail | 2.12% VDD, 1.94% VSS, at an RLS register file | `signoff`, run r11 |
| Routing, DRC, LVS | clean | clean (detailed routing 0 violations) | `signoff`, run r11 |
| Slew | 320 ps | 125 pins over at SS, worst 363.7 ps | `signoff`, run r11 |
| Clock tree | port registers within 44.4 ps of the mean | 59.7 ps at SS on one pending-queue register; 41.3 at TT, 33.3 at FF; clock slew 40.8 ps | `signoff`, run r11 |
| Ports | every port buffered | 0 ports meet logic directly | `signoff`, run r11 |
| Scan | 16 core chains and 1 fabric chain, each flushed | 17 chains, 13,220 flops flushed | `make check-scan-shift`, run r11 |
| Reset with no unknown control output | none unknown | none after 4 resets | `make check-reset-x`, run r11 |


## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table
with its tests (`doc/design_review.rst`), the bit-exact model, the full RTL at `TAPS = 3`, the
testbench with its 16 runs, the constraints of both modes, and the flow from synthesis to GDS:
floorplan, macro row, pins, supply grid, taps, scan chains, port buffers, placement, the clock tree
from its written plan (`doc/plan.rst`, Clock tree), global and detailed routing, fill, GDS and the
hand-off views. Sign-off passes the bench, coverage, mutants, gate-level simulation, equivalence, crossings, structure, placement, macros, grid, power, corners, parasitics, routing, drc, lvs, sdc, constrained and exceptions, and the project's floorplan, scan shift, four-state reset, Vt, idle-power and clock-tree checks pass on the routed database of run r11.

Open, each with its row in `signoff/pending`:
- Setup at SS misses on the Stokes products. The samples pass an AND with a window taken from
  `sequencer.burst_window` and `acquire.busy`, to hold the products still between bursts, and
  `acquire.busy` is clocked about 130 ps after the product registers. The ECO's repair brought the
  miss from -86.7 to -38.5 ps. The fix is a window register on the products' own clock branch, which
  is an RTL change and a new run.
- The ECO's routing (`flow/eco.tcl`) stopped first with DRT-1231 on an untouched pin, and after the
  stage was changed to clear the wires beside every new or moved cell (21,183 nets) it needed more
  than the time left: 20,315 violations after its first pass. It has not yet finished once, so
  `make signoff` does not yet reach GDS.
- Hold at FF misses by 2.5 ps on one SRAM input, and 125 pins break
  the 320 ps slew limit, both left by global route's last repair. The ECO repaired both on its copy.
- Static drop stays above 2% at the RLS register files (2.12% on VDD; VSS passes at 1.94%).
- The rtl check: ctl_in_ready, about 10,100 register next states and 15 SRAM inputs differ from the
  RTL as the check reads it, and about 620 RTL registers have no partner. Keeping the state
  machines' encoding (`-nofsm`) changed little. A co-simulation of the RTL and the synthesized
  netlist with random inputs and resets, and the bench on both netlists, found no output
  difference. The cause is not found.
- One port register of the compute clock, behind a pending-queue entry gate, is clocked 59.7 ps
  ahead of the port registers' mean at SS, against 44.4 ps.
- The cell count is well above the plan's 50,000. `TAPS` stays at 3 as the plan requires, and
  `doc/plan.rst` gives the corrected size.
- The RLS keeps the inverse correlation as two 3x3 blocks, so its taps stay further from the full
  least-squares solution than a 6x6 recursion would (`doc/plan.rst`, RLS). LMS settles every burst
  with signal within 100 payload symbols in the tests.
- The floorplan check reads the flow's routing-layer settings as a whole, so one routing stage
  without a setting passes while another stage sets the layers. Its bad input drops the setting
  from every routing stage.
- `make check-clock-tree` times the final database on placement estimates, because no SPEF is given
  to it. Sign-off's clock figures come from extracted wires.
- The idle-power check's annotation floor (99%) was seen to fail on a dump with escaped names, but
  that bad input is not yet a self-test case.

## RTL freeze

The RTL freeze of commit 4961335 admits changes that a report, a review or a failing test calls
for, named in the commit. Since then the handshakes follow the synchronized resets (2b744ee, on the
crossings report of run r10 and review finding 20) and the acquisition samples are held at 0
between bursts (f588bc7 and a4be7a3, on the idle-power report of run r10). The RTL of run r11 is
that of a4be7a3. The Stokes window on the products' own clock branch is the next change that the
slack report of run r11 calls for.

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
| `make eco` | The timing ECO: the routed database through the final stage into `prefinal/`, sign-off's extraction of it, repair and routing of the touched nets (ahead of `final`; its routing has not yet finished once) |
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
