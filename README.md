# Trenchet-BEQ

Trenchet-BEQ is the burst-mode polarization equalizer for one upstream subcarrier of a coherent PON
OLT receiver. It takes the chromatic-dispersion stage's output at two samples per symbol on both
polarizations, filters it with a 2x2 fractional-spaced filter of four complex sub-filters with three
taps each, and sends one symbol per polarization to carrier recovery for every valid cycle that
carries payload. Each burst is acquired in its own preamble (Stokes seed) and training sequence
(RLS) while its payload waits in a delay line, and delayed LMS tracks it during the payload. Tap sets
of 64 ONUs are kept for warm starts. The block is one flat level, `trenchet_beq`, in ASAP7 at
1.125 GHz (SS, 0.63 V, 100 C), with eight SRAM macros.

![Routed layout of run r12: cells coloured by unit, fill left out, macros grey](runs/r12_final.png)

**The block is not signed off.** Run r12, the third full pass, rebuilt it from synthesis with the
changes that run r11's misses called for (`runs/r12_third_pass.rst`). Detailed routing and the
timing ECO's routing ended with no violation, and `make signoff` reached GDS through the ECO and
ran the whole sign-off on it. That run passed 23 checks (drc, lvs, routing, crossings, equiv,
gatesim, mutants, coverage and power among them), read OPEN on rtl, and failed slack, clocks, ir and
electrical. The last two failed only on rows that had nothing left to fail under them, and slack and
clocks on items that now stand in `signoff/pending`. With the rows renewed, a second whole run reads
SIGNOFF OPEN: 25 passed, open on rtl, slack and clocks. The figures below come from commit 89a9d98 (flow and RTL of
run r12), built with `FLOW_THREADS=8`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Compute clock, setup | 888 ps (1.125 GHz) at SS, slack at least 0 | -21.2 ps on 7 endpoints (-77.5 ps in all), a register-read path | `signoff`, run r12 |
| Hold, both modes | slack at least 0 at every corner | -1.5 ps at TT and -5.0 ps at FF on 1 scan path | `signoff`, run r12 |
| Fabric clock and scan shift, setup | 2,000 ps and 10 ns | met | `signoff`, run r12 |
| Throughput | 1 symbol out per valid cycle with payload | 1.0 | bench, `workload` |
| Bit-exact to the model | no mismatch | 0 mismatches in 16 runs | bench |
| Gate-level simulation, equivalence, crossings | pass | pass | `signoff`, run r12 |
| Mutants caught | 85% of all, 70% of control | pass | `signoff`, run r12 |
| Utilization and outline | 54%, 1.6:1 | 55.6% routed (cells, taps and macros) | `make check-floorplan`, run r12 |
| SLVT share | at most 25% of cells | 15.1% | `make check-vt-mix`, run r12 |
| Idle standard-cell power | at most 15% of full load | 13.0% | `make check-idle-power`, run r12 |
| Static IR drop | 2% per rail | 1.03% VDD, 1.06% VSS | `signoff`, run r12 |
| Routing, DRC, LVS | clean | clean (0 violations after detailed routing and after the ECO) | `signoff`, run r12 |
| Slew and capacitance | 320 ps | 0 pins over, worst 307.5 ps at SS | `signoff`, run r12 |
| Clock tree | port registers within 44.4 ps of the mean, clock slew 60 ps | 65.2 ps at SS and 49.3 at TT on one chain-start register; clock slew 96.5 ps at TT on 2 pins | `signoff`, run r12 |
| Ports | every port buffered | 0 ports meet logic directly | `signoff`, run r12 |
| Scan | 16 core chains and 1 fabric chain, each flushed | 17 chains, 12,964 flops flushed | `make check-scan-shift`, run r12 |
| Reset with no unknown control output | none unknown | none after 4 resets | `make check-reset-x`, run r12 |
| Equal to the RTL | every register proved | 103 of 13,264 next states differ, through 35 registers without a partner | `signoff`, run r12 |


## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table
with its tests (`doc/design_review.rst`), the bit-exact model, the full RTL at `TAPS = 3`, the
testbench with its 16 runs, the constraints of both modes, and the flow from synthesis to GDS:
floorplan, macro row, pins, supply grid, taps, scan chains, port buffers, placement, the clock tree
from its written plan (`doc/plan.rst`, Clock tree), global and detailed routing, the timing ECO on
sign-off's extraction with its routing, fill, GDS and the hand-off views. Sign-off passes the bench,
coverage, mutants, gate-level simulation, equivalence, crossings, structure, placement, macros,
grid, power, ir, electrical, corners, parasitics, routing, drc, lvs, sdc, constrained and exceptions,
and the project's floorplan, scan shift, four-state reset, Vt, idle-power and clock-tree checks pass
on the final database of run r12.

Open, each with its row in `signoff/pending`:
- Setup at SS misses by 21.2 ps on 7 register-read paths, from `parser.header_q` through the read
  address decode to `config_regs.read_data`, whose select runs through three small buffers.
- Hold misses by 1.5 ps at TT and 5.0 ps at FF on one scan path into `filter_unit.lms.shadow[175]`.
  The flow repairs hold at SS and FF only, and the ECO read +8.0 ps on the extraction before it.
- The first flop of chain 13, a port register of `scan_in[13]`, is clocked 65.2 ps after the port
  registers' mean at SS (limit 44.4 ps). Chain ends already avoid gated flops; chain starts do not.
- Two clock pins, `tap_store.memory_ce_q` among them, reach 96.5 ps of clock slew at TT against
  60 ps. SS and FF pass. The cause is not read yet.
- The rtl check: 103 register next states differ, each through 10 RTL registers (bit 9 of the RLS
  operation pipeline among them) and 25 unnamed netlist registers that have no partner. Mapping the
  register arrays ahead of synthesis's memory passes brought the count down from 10,106.
- The ECO's routing stops with DRT-1231 on scan pins of untouched nets at random points, and each
  retry costs 10 to 25 minutes at this size (three tries in run r12).
- The tree stage's hold repair took 5,170 buffers in run r12 against 648 in run r11, for a similar
  number of failing endpoints. The cause was not read.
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
- Synthesis maps every register array to flops before its memory passes, so an array inferred by
  mistake would become flops rather than stop synthesis at the memory-size check.

## RTL freeze

The RTL is frozen at commit c944c41, the RTL of run r12. Later changes need a reason from a report,
a review or a failing test, named in the commit. The freeze of commit 4961335 admitted, on reports,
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
| `make eco` | The timing ECO: the routed database through the final stage into `prefinal/`, sign-off's extraction of it, repair with only new and resized cells legalized, and routing of the touched nets (`flow/eco_route`, which clears the cells of a pin that the router finds without access and tries again). `FLOW_ECO=0` builds `final` from the routed database instead |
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
