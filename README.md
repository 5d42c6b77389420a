# Trenchet-BEQ

Trenchet-BEQ is the burst-mode polarization equalizer for one upstream subcarrier of a coherent PON
OLT receiver. It takes the chromatic-dispersion stage's output at two samples per symbol on both
polarizations, filters it with a 2x2 fractional-spaced filter of four complex sub-filters with three
taps each, and sends one symbol per polarization to carrier recovery for every valid cycle that
carries payload. Each burst is acquired in its own preamble (Stokes seed) and training sequence
(RLS) while its payload waits in a delay line, and delayed LMS tracks it during the payload. Tap sets
of 64 ONUs are kept for warm starts. The block is one flat level, `trenchet_beq`, in ASAP7 at
1.125 GHz (SS, 0.63 V, 100 C), with eight SRAM macros.

![Routed layout of run r24: registers coloured by the unit in their names, logic grey, fill left out, macros dark grey](runs/r24_final.png)

**The block is not signed off.** Run r24 (`runs/r24_filter_width.rst`) built commit d7a5623 from
an empty build folder through ECO round 1, the Vt swap and the views, and sign-off on its final
database (at commit 53c1487, which adds the run's views) printed SIGNOFF OPEN with one open item,
size: the synthesized netlist holds 82,193 cells, buffers and ties aside, where the size item allows
1.5 times the specification's planned 50,000. The miss stands in `signoff/pending`. Every other
check of sign-off passed, and every own check passed on the final database. The figures below come
from run r24 unless they name another run.

Release 1.0 (commit bc7375b, tag `v1.0`, run r21) was signed off against a planned size of 100,000
cells, which the specification's limits no longer give. Its filter also keeps the sum of two tap
products in 19 bits, which wraps when both parts of the taps are at -512 and both parts of the
samples at -128: the symbol then comes out as -512 where the model gives +511, and LMS is pushed
further into the corner. Commit 31da31d widens the sums to 20 bits, and the bench's `corner` case
fails on the 19-bit filter. Build from the current commit, not from release 1.0.

Since commit d89686a, the placement's mirroring runs in a stage of its own on the database read
fresh, because OpenROAD's mirroring step orders nets by their addresses in memory and turned one
cell the other way in a repeat of release 1.0 (run r22). Run r24 is the first run of that flow from
an empty build folder.

| Target | Required | Measured | Source |
|---|---|---|---|
| Compute clock, setup | 888 ps (1.125 GHz) at SS, slack at least 0 | +5.4 ps; -36.0 ps before the Vt swap, -30.4 ps before the ECO | `signoff`, run r24 |
| Hold, both modes | slack at least 0 at every corner | +13.3 ps at SS, +15.5 ps at TT, +4.7 ps at FF | `signoff`, run r24 |
| Fabric clock and scan shift, setup | 2,000 ps and 10 ns | met, shift +32.7 ps at SS | `signoff`, run r24 |
| Size | about 50,000 cells planned; sign-off allows 75,000 synthesized, buffers and ties aside | **missed**: 82,193 synthesized, 95,293 standard cells placed | `signoff` (size, open), run r24 |
| Throughput | 1 symbol out per valid cycle with payload | 1.0 | bench, `workload` |
| Bit-exact to the model | no mismatch | 0 mismatches in 12 runs (19 tests), and 0 in the workload on the final netlist | bench, and `make check-idle-power` on run r24 |
| Coverage | 90% of lines and branches | pass | `signoff`, run r24 |
| Gate-level simulation, equivalence | pass | pass | `signoff`, run r24 |
| Equal to the RTL | every register proved | pass, 87 of 41,072 compare points on 20,000 random cycles; two whole runs on run r18's netlist failed on 20 of 13,333 next states | `signoff`, run r24 |
| Crossings | every crossing listed and proved | pass | `signoff`, run r24 |
| Mutants caught | 85% of all, 70% of control | pass, 93.3% of all and 90.0% of control; 4 survivors, among them the delay-line gate's reset term (What is open), the others as in `runs/r18_eco.rst` | `signoff`, run r24 |
| Utilization and outline | 54%, 1.6:1, die at most 43,530 um2 | 55.19%; die 261.792 x 163.620 um, 1.6000:1, 42,834 um2 | `signoff` and `make check-floorplan`, run r24 |
| SLVT share | at most 25% of cells | 15.11% (14,397 cells) | `make check-vt-mix`, run r24 |
| Idle standard-cell power | at most 15% of full load | 14.3% (7.178 against 50.291 mW at TT) | `make check-idle-power`, run r24 |
| Static IR drop | 2% per rail | pass, 1.06% (7.4 mV) | `signoff`, run r24 |
| Routing, DRC, LVS | clean | pass, 0 router violations, 0 DRC violations outside the rules that stock cells break too | `signoff`, run r24 |
| Slew and capacitance | 320 ps, 23.04 fF | pass, worst 314.6 ps at SS and 14.1 fF at FF | `signoff`, run r24 |
| Clock tree | port registers within 44.4 ps of the mean, clock slew 60 ps at TT | pass, port skew 22.2 ps at SS, clock slew 38.4 ps at TT | `signoff`, run r24 |
| Ports | every port buffered | pass | `signoff`, run r24 |
| Hand-off views | committed LEF and Liberty equal to `make views` | pass; `make check-views` within 38.0 ps at SS, 29.4 ps at TT and 24.0 ps at FF | `signoff` (rebuilt) and `make check-views`, run r24 |
| Scan | 16 core chains and 1 fabric chain, each flushed | 17 chains, 13,363 flops flushed | `make check-scan-shift`, run r24 |
| Reset with no unknown control output | none unknown | none after 4 resets | `make check-reset-x`, run r24 |

## Sign-off verdict

`signoff run signoff/trenchet_beq.toml -j 8 --out build/signoff/whole --record` at commit 53c1487,
with the size row in `signoff/pending` and every stage of run r24 up to date, printed:

```
SIGNOFF OPEN trenchet_beq (not signed off): 28 passed; open: size; not applicable: frozen, antenna, levels, faults, record
```

The kit has no antenna rules, the configuration freezes nothing, no macro is a hardened block, and
no fault is listed. The record item wrote the run's 20 main figures to `runs/signoff.csv` (`--record`) and did not compare them, so it counts as not applicable. The rtl check passed in 2,495 s, with 87 of 41,072 compare points resting on 20,000 random cycles. The run took 42 min on 8 jobs, beside `make -k final-checks`,
which passed every own check on the same database. This is the `signoff run` that `make signoff
SIGNOFF_FLAGS=--record` makes.

Release 1.0 (run r21) printed SIGNOFF PASS with 30 checks passed and an empty pending list, against
the earlier planned size, on the RTL with 19-bit tap-pair sums. Run r18 after the Vt swap printed
SIGNOFF PASS in the last of four whole runs, and its rtl check failed in two of them
(`runs/r18_vt.rst`): the check's result is known not to repeat on the same database.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table
with its tests (`doc/design_review.rst`), the bit-exact model, the full RTL at `TAPS = 3`, the
testbench with its 12 runs, the constraints of both modes, the integration guide
(`doc/integration.rst`) and the note on the Vt mix and idle power (`doc/vt_power.rst`), and the flow
from synthesis to GDS with the hand-off views (`make views`, checked by `make check-views`, with the
LEF and Liberty committed in `views/`, equal to those built from run r24). Setup, hold, slew and
every other timing check of sign-off pass at every corner on the final database of run r24, and
every own check passes on it. The whole run took 4 h 34 min on this machine, from synthesis to the
views, and ECO round 1 routed in one try. The clock-tree check of `make final-checks` times the
final database at SS, TT and FF on sign-off's extraction of each corner, as `make views` copies it,
and fails on a file that leaves a driven net without parasitics (on half of run r21's extraction it
failed, 48,127 nets short).

Open:
- The rtl check failed in two of four whole runs on run r18's final netlist and passed in the other
  two, in the release run and in run r23 on run r21's final database, and in run r24. The cause
  was not looked for inside the check.
  Keeping the flip-flops that synthesis merges apart under their own names would leave nothing to
  pair, and needs a new run from synthesis.
- Detailed routing holds about 40 GB at its peak (runs r21 and r22). The allocator's own
  statistics, read once a minute in run r22, show that the peaks are live data, the router's work
  for a batch of regions before it merges it, and not freed space that the allocator keeps, so no
  allocator setting lowers them, and a second run as large cannot go beside it on this machine of
  47 GB. On 8 threads the router repeated run r21's routed database byte for byte (run r22); on 12
  threads it was not tried. Run r24 peaked at 37.3 GB in the ECO round's routing.
- The release flow's placement stage can write another database on the same inputs (run r22): one
  cell of 95,143 turned the other way in a process whose allocation history differed. Commit
  d89686a cures that cause, and with it the flow repeated run r21 through sign-off (run r23). Run
  r24 ran every stage of this flow from an empty build folder once, so whether it repeats itself
  from empty was not seen. No other stage was read for the same fault.
- CI time follows this machine's speed, which moved by about a third within one session (run
  r22): a dry run of `.ci/run` from a clone of 1947a1a with an empty home passed in 1,202 s in the
  slower hours, and one of d89686a in 873 s two hours later, within its 20-minute aim. Landed CI
  took 1,242 s on bc7375b, and 937 s on 9193594, after the scan stitch (91 s to 2 s) and the grid
  check (118 s) left the path to the placed database. With the coverage item added, a dry run of
  1ae10c0 passed in 1,037 s beside run r24's clock tree and global route, and one of 871b86b in
  1,209 s on an idle machine, just over the aim. The flow to placement is
  most of it, and runs on one thread for most of its time, so a slow hour can still take it past
  the aim.
- The earlier stages of the flow read their constraints before the clock tree is extracted, so the
  port budgets that they repair against refer to a register chosen on other arrivals. Only the ECO
  and the Vt swap read sign-off's extraction first.
- The cell count misses the specification's planned 50,000 cells (`signoff/pending`, size).
  `TAPS` stays at 3 as the specification requires. Bringing the count under sign-off's 75,000
  synthesized cells takes an architectural change to the largest units, which has not been made.
- The RLS keeps the inverse correlation as two 3x3 blocks (`doc/design_review.rst`, finding 5).
- The unit-gate reset term is held by four bench runs from random register states (finding 19),
  which fail without the term in the filter or acquisition gate. The mutants check keeps the
  delay-line gate's term as a survivor, because valid steps flush that gate's registers before the
  payload reads them, and no test catches it.
- No bench case puts a write-back a few steps before a warm load of the same slot, so the order of
  the two (the interface, Requests that meet) is checked only by the model's own test.
- The views' Liberty models read up to 38.0 ps more slack at the ports than the block's own timing
  (run r24; 39.3 ps in run r21), because `write_timing_model` leaves out the derates, so `make
  check-views` allows 60 ps.

## RTL freeze

The RTL is frozen at commit c944c41, the RTL of run r12. Later changes need a reason from a report,
a review or a failing test, named in the commit. Since then the slack report of run r12 admitted the
registered read select of the configuration registers (bb68744), and the slack report of run r14 the
registered RLS operand selects (07ab48c), and the slack that run r16's ECO read on sign-off's
extraction the queue entries' clock-gate enables without push (9420d12). The freeze of commit 4961335 admitted, on reports,
the handshakes that follow the synchronized resets (2b744ee, the crossings report of run r10 and
review finding 20), the acquisition samples held still between bursts (f588bc7 and a4be7a3, the
idle-power report of run r10), and the acquisition's own copy of the sample port (c944c41, the slack
report of run r11). After the release, the corner case of the bench (every tap at -512-512j against
samples at -128-128j) admitted the filter's 20-bit tap-pair sums (31da31d), since the 19-bit sums
wrapped there.

## Building

You need the tools of this machine's image: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`, which
also brings the ASAP7 kit), Yosys, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`, for the layout pictures), Python 3 with NumPy, and the sign-off command `signoff`,
which judges the design and is required.

| Command | What it does |
|---|---|
| `make -j2 ci` | The test command: bench, coverage and mutants beside the flow to placement, then, side by side, `signoff run --early`, the timing reports, the grid check, and the floorplan check with its bad inputs |
| `make bench`, `make coverage`, `make mutants` | Sign-off items on the RTL |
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
