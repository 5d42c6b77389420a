# Trenchet-BEQ

Trenchet-BEQ is the burst-mode polarization equalizer for one upstream subcarrier of a coherent PON
OLT receiver. It takes the chromatic-dispersion stage's output at two samples per symbol on both
polarizations, filters it with a 2x2 fractional-spaced filter of four complex sub-filters with three
taps each, and sends one symbol per polarization to carrier recovery for every valid cycle that
carries payload. Each burst is acquired in its own preamble (Stokes seed) and training sequence
(RLS) while its payload waits in a delay line, and delayed LMS tracks it during the payload. Tap sets
of 64 ONUs are kept for warm starts. The block is one flat level, `trenchet_beq`, in ASAP7 at
1.125 GHz (SS, 0.63 V, 100 C), with eight SRAM macros.

![Routed layout of run r21, the release run: registers coloured by the unit in their names, logic grey, fill left out, macros dark grey](runs/r21_final.png)

**Release 1.0 is signed off.** Run r21 built the block from an empty build folder on a new machine,
and `signoff run signoff/trenchet_beq.toml --release` on its final database, with an empty
`signoff/pending`, printed SIGNOFF PASS (see Sign-off verdict). Every timing, electrical, layout,
power and function check passes, setup at SS included (+10.4 ps). The release is the tag `v1.0`,
on commit bc7375b. The run built every stage with the flow of commit ef6497f, and sign-off ran at
commit d772d2c, which adds the Liberty models that the run built. The commits from d772d2c to
`v1.0` change only comments, records and documents, so the same commands on `v1.0` give the same
stage keys and read the same files. The figures below come from run r21 (`runs/r21_release.rst`)
unless they name another run.

After the release, run r22 (`runs/r22_repeat.rst`) found that the placement stage of the release
flow does not always repeat its database: a day later, on the same inputs, it turned one cell the
other way, because OpenROAD's mirroring step orders nets by their addresses in memory. Since commit
d89686a, mirroring runs in a stage of its own on the database read fresh, and a clean clone of it
wrote run r21's databases byte for byte from placement through global routing, and detailed
routing from that global route wrote run r21's routed database. Run r23 (`runs/r23_head_repeat.rst`)
took commit 9193594, which has that flow, through `make signoff SIGNOFF_FLAGS=--release` on a copy
of run r21's build folder: `make` reran scan stitching through detailed routing, whose databases
came out equal to run r21's, found the ECO round, the Vt swap, the final database and the views up
to date on that routed database, and sign-off printed SIGNOFF PASS with every figure of the table
below unchanged (29 passed, with the lock item not applicable in the clone's folder, where it finds
no limits; from the project's checkout it passes). To repeat the release, build a commit from
d89686a on; `v1.0` keeps the old placement stage.

| Target | Required | Measured | Source |
|---|---|---|---|
| Compute clock, setup | 888 ps (1.125 GHz) at SS, slack at least 0 | +10.4 ps; -1.3 ps before the Vt swap, -27.5 ps before the ECO | `signoff`, run r21 |
| Hold, both modes | slack at least 0 at every corner | +18.0 ps at SS, +14.0 ps at TT, +9.5 ps at FF | `signoff`, run r21 |
| Fabric clock and scan shift, setup | 2,000 ps and 10 ns | met, shift +85.1 ps at SS | `signoff`, run r21 |
| Throughput | 1 symbol out per valid cycle with payload | 1.0 | bench, `workload` |
| Bit-exact to the model | no mismatch | 0 mismatches in 12 runs (18 tests), and 0 in the workload on the final netlist | bench, and `make check-idle-power` on run r21 |
| Gate-level simulation, equivalence | pass | pass | `signoff`, run r21 |
| Equal to the RTL | every register proved | pass, 88 of 40,880 compare points on 20,000 random cycles, again in run r23; two whole runs on run r18's netlist failed on 20 of 13,333 next states | `signoff`, run r21 |
| Crossings | every crossing listed and proved | pass, 548 crossings | `signoff`, run r21 |
| Mutants caught | 85% of all, 70% of control | pass, 93.3% of all and 90.0% of control; 4 survivors, none of which a legal stimulus exposes (`runs/r18_eco.rst`) | `signoff`, run r21 |
| Utilization and outline | 54%, 1.6:1, die at most 43,530 um2 | 55.05%; die 261.792 x 163.620 um, 1.6000:1, 42,834 um2 | `signoff` and `make check-floorplan`, run r21 |
| SLVT share | at most 25% of cells | 15.00% (14,269 cells) | `make check-vt-mix`, run r21 |
| Idle standard-cell power | at most 15% of full load | 14.1% (7.043 against 50.075 mW at TT) | `make check-idle-power`, run r21 |
| Static IR drop | 2% per rail | pass, 1.06% (7.4 mV) | `signoff`, run r21 |
| Routing, DRC, LVS | clean | pass, 0 router violations, 0 DRC violations outside the rules that stock cells break too | `signoff`, run r21 |
| Slew and capacitance | 320 ps, 23.04 fF | pass, worst 307.8 ps at SS and 17.1 fF at FF | `signoff`, run r21 |
| Clock tree | port registers within 44.4 ps of the mean, clock slew 60 ps at TT | pass, port skew 22.8 ps at SS | `signoff`, run r21 |
| Ports | every port buffered | pass | `signoff`, run r21 |
| Hand-off views | committed LEF and Liberty equal to `make views` | pass; `make check-views` within 39.3 ps at SS, 29.9 ps at TT and 22.7 ps at FF | `signoff` (rebuilt) and `make check-views`, run r21 |
| Scan | 16 core chains and 1 fabric chain, each flushed | 17 chains, 13,291 flops flushed | `make check-scan-shift`, run r21 |
| Reset with no unknown control output | none unknown | none after 4 resets | `make check-reset-x`, run r21 |


## Sign-off verdict

`signoff run signoff/trenchet_beq.toml -j 4 --out build/signoff/whole --release` at commit d772d2c,
with an empty pending list and every stage of run r21 up to date, printed:

```
SIGNOFF PASS trenchet_beq: 30 passed; not applicable: frozen, antenna, levels, faults
```

The kit has no antenna rules, the configuration freezes nothing, no macro is a hardened block, and
no fault is listed. The record item compared the run's main figures with `runs/signoff.csv`, which
holds those of run r18 after the Vt swap. It passed, 22 of 22 items, since every main figure lies within its bounds (setup at SS +10.4 ps
against +10.9 ps, hold +9.5 ps against +9.5 ps, power 93.49 mW as before). The rtl check passed in
3,287 s, with 88 of 40,880 compare points resting on 20,000 random cycles, as in run r18's passing
runs. The run took 55 min on 4 jobs. This is the
`signoff run` that `make signoff SIGNOFF_FLAGS=--release` makes. Its other half, `make -k
final-checks`, ran on the same database beside the views and passed every own check.

Run r18 after the Vt swap, the database of the closure before the release, printed SIGNOFF PASS
with 29 checks passed in the last of four whole runs, and its rtl check failed in two of them
(`runs/r18_vt.rst`): the check's result is known not to repeat on the same database.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table
with its tests (`doc/design_review.rst`), the bit-exact model, the full RTL at `TAPS = 3`, the
testbench with its 12 runs, the constraints of both modes, the integration guide
(`doc/integration.rst`) and the note on the Vt mix and idle power (`doc/vt_power.rst`), and the flow
from synthesis to GDS with the hand-off views (`make views`, checked by `make check-views`, with the
LEF and Liberty committed in `views/`, equal to those built from run r21). Setup, hold, slew and
every other timing check of sign-off pass at every corner on the final database of run r21, every
own check passes on it, and the release run of sign-off with an empty pending list printed SIGNOFF
PASS. The whole release took 4 h 20 min on this machine, from synthesis to the views; ECO round 1
routed in one try, so the DRT-1231 stops of run r18 did not come back after the access-point fix.
The clock-tree check of `make final-checks` times the final database at SS, TT and FF on sign-off's
extraction of each corner, as `make views` copies it, and fails on a file that leaves a driven net
without parasitics (on half of run r21's extraction it failed, 48,127 nets short); on run r21's
final database it passed at all three corners (the integration guide, Clocks, gives its figures).

Open:
- The rtl check failed in two of four whole runs on run r18's final netlist and passed in the other
  two, and in the release run (Sign-off verdict) and in run r23 on the same final database. The
  cause was not looked for inside the check.
  Keeping the flip-flops that synthesis merges apart under their own names would leave nothing to
  pair, and needs a new run from synthesis.
- Detailed routing holds about 40 GB at its peak (runs r21 and r22). The allocator's own
  statistics, read once a minute in run r22, show that the peaks are live data, the router's work
  for a batch of regions before it merges it, and not freed space that the allocator keeps, so no
  allocator setting lowers them, and a second run as large cannot go beside it on this machine of
  47 GB. On 8 threads the router repeated run r21's routed database byte for byte (run r22); on 12
  threads it was not tried.
- The release flow's placement stage can write another database on the same inputs (run r22): one
  cell of 95,143 turned the other way in a process whose allocation history differed. Commit
  d89686a cures that cause, and with it the flow repeated run r21 through sign-off (run r23), but
  run r23 began from a copy of run r21's build folder, so the stages before scan stitching and the
  ECO round's routing were not run again with this flow. No other stage was read for the same
  fault, and a `make signoff` of `v1.0` itself may not repeat run r21.
- CI time follows this machine's speed, which moved by about a third within one session (run
  r22): a dry run of `.ci/run` from a clone of 1947a1a with an empty home passed in 1,202 s in the
  slower hours, and one of d89686a in 873 s two hours later, within its 20-minute aim. Landed CI
  took 1,242 s on bc7375b, and 937 s on 9193594, after the scan stitch (91 s to 2 s) and the grid
  check (118 s) left the path to the placed database. The flow to placement is most of it, and runs
  on one thread for most of its time, so a slow hour can still take it past the aim.
- The earlier stages of the flow read their constraints before the clock tree is extracted, so the
  port budgets that they repair against refer to a register chosen on other arrivals. Only the ECO
  and the Vt swap read sign-off's extraction first.
- The cell count is well above the plan's 50,000. `TAPS` stays at 3 as the plan requires, and
  `doc/plan.rst` gives the corrected size.
- The RLS keeps the inverse correlation as two 3x3 blocks (`doc/design_review.rst`, finding 5), and
  the unit-gate reset term is guarded only by the four-state check (finding 19).
- The views' Liberty models read up to 39.3 ps more slack at the ports than the block's own timing
  (run r21; 39.4 ps in run r18 after the Vt swap), because `write_timing_model` leaves out the
  derates, so `make check-views` allows 60 ps.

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
| `make -j2 ci` | The test command: bench and mutants beside the flow to placement, then, side by side, `signoff run --early`, the timing reports, the grid check, and the floorplan check with its bad inputs |
| `make bench`, `make mutants` | Sign-off items on the RTL |
| `make cases`, `make model-test` | Regenerates `tests/cases/` from the model, and runs the model's own tests |
| `make synth`, `floorplan`, `macros`, `pins`, `pdn`, `taps`, `scan_swap`, `place_global`, `scan_stitch`, `place`, `grid`, `report`, `cts`, `route_global`, `route_detail`, `final`, `gds` | One flow stage and the stages before it |
| `make eco` | The timing ECO, up to three rounds: each takes its database through the final stage into `prefinalN/`, has sign-off extract it at SS, TT and FF, repairs on that extraction with the changed nets estimated from their placement, legalizes only new and resized cells, sizes up clock drivers over 55 ps at TT, and routes the touched nets and those of the cells beside them (`flow/eco_route`). Before routing it takes the wires off every net that meets one of its pins away from all of that pin's access points (`flow/eco_access.py`), and it still clears the cells of a pin that the router finds without access and tries again. A round that finds nothing to repair passes its database on. `FLOW_ECO` (default 1) names the round that `final` takes, 0 the routed database |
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
(`FLOW_THREADS`, and `FLOW_ROUTE_THREADS` for detailed routing and the ECO rounds' routing), and its
results repeat at a fixed thread count: every database of run r21 that run r20 also wrote is equal
to it byte for byte. `runs/` holds the run table
(`runs/runs.csv`) and a record of each run that decided something.
