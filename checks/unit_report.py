#!/usr/bin/env python3
# Cells, Vt mix and power by unit

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
import idle_power  # noqa: E402
import vt_mix  # noqa: E402

MAX_MISMATCH_PCT = 1.0
SCOPE = "power_replay/dut"
THREADS = os.environ.get("CHECK_THREADS", "4")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}
SPLIT_UNITS = ("acquire", "filter_unit")
UNIT_ORDER = ["input_stage", "delay_line", "acquire", "acquire.stokes", "acquire.rotation", "acquire.training",
              "acquire.rls", "filter_unit", "filter_unit.filter", "filter_unit.lms", "output_stage", "sequencer",
              "tap_store", "config_regs", "parser", "framer", "fabric", "unit_gates", "top", "clock tree", "ports"]
STARTED = time.monotonic()


def say(message):
    print(f"report-units: [{time.monotonic() - STARTED:5.0f} s] {message}", flush=True)


def show(line=""):
    print(f"report-units: {line}".rstrip(), flush=True)


def fail(message):
    print(f"report-units: FAIL {message}", flush=True)
    sys.exit(1)


# Report the idle power check's helpers under this script's name
idle_power.say = say
idle_power.fail = fail


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def unit_of(name):
    # Cut the instance path at the top level, and one level deeper under the acquisition and filter
    parts = name.split(".")
    if len(parts) == 1:
        return "top"
    if parts[0] in SPLIT_UNITS and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def unit_key(unit):
    if unit in UNIT_ORDER:
        return (UNIT_ORDER.index(unit), unit)
    return (UNIT_ORDER.index("clock tree") - 0.5, unit)


def majority(votes):
    # Take the unit with the most votes, and on a tie the one first in the report's order
    if not votes:
        return None
    return min(votes, key=lambda unit: (-votes[unit], unit_key(unit)))


def window_dumps(database, build, given):
    # Run the workload on the database's netlist and dump each window, as the idle power check does
    nets, builds = idle_power.workload_builds(database, build)

    # Build the bench and the replay one after the other
    for name, sources, options in builds:
        say(f"building the {name} on the netlist with Verilator")
        idle_power.finish_build(name, idle_power.start_build(name, sources, options, build), build, 3600)
    say("built")

    # Run the whole workload and record its ports
    capture = build / "capture.txt"
    capture.unlink(missing_ok=True)
    say("running the workload on the netlist")
    result = idle_power.run([build / "workload" / "workload", "+test=workload", f"+capture={capture}"],
                            build / "workload.log", 900)
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", result.stdout, re.M))
    bench_lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    if result.returncode != 0 or bench_lines[-1:] != ["BENCH PASS"] or "BENCH FAIL" in result.stdout:
        fail(f"the workload did not end with BENCH PASS on this netlist, see {build / 'workload.log'}")
    if not capture.is_file():
        fail("the workload wrote no port record")
    bounds = {}
    for window, names in idle_power.WINDOWS.items():
        if any(name not in figures for name in names):
            fail(f"the workload printed no {' or '.join(names)}")
        try:
            bounds[window] = tuple(float(figures[name]) for name in names)
        except ValueError:
            fail(f"{' or '.join(names)} is not a time: {' '.join(figures[name] for name in names)}")
        say(f"{window} window {bounds[window][0]:.3f} to {bounds[window][1]:.3f} ns")

    # Dump each window and alias its nets' pins
    pinned = {}
    for window, (start, end) in bounds.items():
        vcd = build / f"{window}.vcd"
        if window in given:
            say(f"taking the {window} window from {given[window]}")
            shutil.copyfile(given[window], vcd)
        else:
            say(f"replaying the {window} window")
            result = idle_power.run([build / "replay" / "replay", f"+capture={capture}", f"+window_start_ns={start}",
                                     f"+window_end_ns={end}", f"+vcd={vcd}"], build / f"{window}_replay.log", 900)
            done = re.search(r"^power-replay: done, (\d+) time steps replayed, (\d+) with outputs", result.stdout, re.M)
            if not done or not vcd.is_file():
                fail(f"no dump of the {window} window, see {build / f'{window}_replay.log'}")
            if int(done.group(2)) > 0:
                fail(f"the replay's outputs differ from the workload's in {done.group(2)} time steps")
        span = idle_power.vcd_span(vcd)
        if span is None or abs(span[0] - start * 1000) > 1 or abs(span[1] - end * 1000) > 1:
            fail(f"the {window} dump does not span the {window} window {start:.3f} to {end:.3f} ns")
        pinned[window] = build / f"{window}_pins.vcd"
        counted = idle_power.annotate_pins(vcd, nets, SCOPE.split("/"), pinned[window])
        vcd.unlink()
        if counted is None or counted[0] == 0:
            fail(f"the {window} dump holds no net of the netlist under {SCOPE}")
        say(f"{window} dump: {counted[0]} nets, {counted[1]} pins")
    return pinned


def measure(database, build, pinned):
    # One OpenSTA session a window, the first also writing the instances and nets
    graph = build / "graph.txt"
    results = {}
    for number, (window, vcd) in enumerate(pinned.items()):
        power = build / f"{window}_power.txt"
        log = build / f"{window}_report.log"
        for path in (power, log) + ((graph,) if number == 0 else ()):
            path.unlink(missing_ok=True)
        environment = {**os.environ, "CHECK_DB": str(database), "CHECK_VCD": str(vcd), "CHECK_SCOPE": SCOPE,
                       "CHECK_POWER": str(power), "CHECK_GRAPH": str(graph) if number == 0 else ""}
        say(f"measuring the {window} window with OpenSTA at TT, {THREADS} threads")
        with open(log, "w") as output:
            try:
                process = subprocess.run(["openroad", "-threads", THREADS, "-no_init", "-no_splash", "-exit",
                                          str(ROOT / "checks" / "unit_report.tcl")], stdout=output,
                                         stderr=subprocess.STDOUT, cwd=ROOT, env=environment, timeout=3600)
            except subprocess.TimeoutExpired:
                fail(f"OpenSTA ran past 3600 s on the {window} window, see {log}")
        vcd.unlink(missing_ok=True)
        if process.returncode != 0 or not power.is_file() or not graph.is_file():
            failures = [line.strip() for line in open(log) if "FAIL" in line or "Error" in line]
            fail(f"no power of the {window} window{': ' + failures[-1] if failures else ''}, see {log}")
        results[window] = (power, log)
    return graph, results


def read_graph(graph):
    masters = {}
    on_clock = {}
    clock_inputs = {}
    unplaced = 0
    drivers = defaultdict(list)
    loads = defaultdict(list)
    with open(graph) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["INST"] and len(words) == 4:
                if words[3] in PLACED:
                    masters[plain(words[1])] = words[2]
                else:
                    unplaced += 1
            elif words[:1] == ["CELL"] and len(words) in (3, 4) and words[2] in ("0", "1"):
                on_clock[words[1]] = words[2] == "1"
                clock_inputs[words[1]] = words[3].split(",") if len(words) == 4 else []
            elif words[:1] == ["NET"] and len(words) >= 2:
                net = plain(words[1])
                for pin in words[2:]:
                    kind, _, name = pin.partition(":")
                    if kind == "OUTPUT":
                        drivers[net].append(plain(name).rsplit("/", 1)[0])
                    elif kind == "INPUT":
                        loads[net].append(plain(name).rsplit("/", 1)[0])
                    elif kind == "PORT_INPUT":
                        drivers[net].append(None)
                    elif kind == "PORT_OUTPUT":
                        loads[net].append(None)
                    else:
                        fail(f"cannot read the pin {pin} of net {net} in {graph}")
            else:
                fail(f"cannot read this line of {graph}: {line.strip()[:160]}")
    missing = [name for name in masters if name not in on_clock]
    if missing:
        fail(f"OpenSTA does not know {len(missing)} instances of the database, for example {missing[0]}")
    fanout = defaultdict(list)
    fanin = defaultdict(list)
    for net, sources in drivers.items():
        for source in sources:
            if source is not None:
                fanout[source].extend(loads[net])
            for load in loads[net]:
                if load is not None:
                    fanin[load].append(source)
    return masters, on_clock, clock_inputs, unplaced, fanout, fanin


def assign_units(masters, on_clock, fanout, fanin):
    # Kind of every placed instance
    kinds = {}
    for name, master in masters.items():
        if not vt_mix.CELL.match(master):
            kinds[name] = "macro"
        elif vt_mix.PHYSICAL.match(master):
            kinds[name] = "physical"
        elif REGISTER.match(master):
            kinds[name] = "register"
        else:
            kinds[name] = "traced"
    units = {name: unit_of(name) for name, kind in kinds.items() if kind in ("macro", "register")}

    # Find, for every traced cell, the nearest registers and macros that its output reaches
    # Each path of the shortest length votes once for the unit at its end, so that a cell whose
    # fanout splits between units at one depth takes the unit with more paths. Output ports count only
    # where no register or macro is reached.
    def traced_loads(cell):
        return [load for load in fanout.get(cell, []) if load is not None and kinds.get(load) == "traced"]

    distance = {}
    votes = {}
    reaches_port = {}
    sinks = {}

    def evaluate(cell):
        nearest = None
        tally = Counter()
        port = False
        reached = set()
        for load in fanout.get(cell, []):
            kind = kinds.get(load)
            if load is None:
                port = True
                reached.add("ports")
                continue
            if kind in ("register", "macro"):
                candidate, weight = 1, Counter({units[load]: 1})
                reached.add(units[load])
            elif kind == "traced":
                port = port or reaches_port[load]
                reached |= sinks[load] if on_clock.get(load) else {majority(votes[load]) or "ports"}
                if distance[load] is None:
                    continue
                candidate, weight = distance[load] + 1, votes[load]
            else:
                continue
            if nearest is None or candidate < nearest:
                nearest = candidate
                tally = Counter(weight)
            elif candidate == nearest:
                tally.update(weight)
        distance[cell] = nearest
        votes[cell] = tally
        reaches_port[cell] = port
        sinks[cell] = reached

    # Visit the loads of a cell before the cell
    state = {}
    for root in (name for name, kind in kinds.items() if kind == "traced"):
        if root in state:
            continue
        state[root] = "open"
        stack = [(root, iter(traced_loads(root)))]
        while stack:
            cell, pending = stack[-1]
            for load in pending:
                if state.get(load) is None:
                    state[load] = "open"
                    stack.append((load, iter(traced_loads(load))))
                    break
                if state[load] == "open":
                    fail(f"combinational loop through {cell} and {load}")
            else:
                stack.pop()
                state[cell] = "done"
                evaluate(cell)

    # Give each traced cell its unit
    # A cell of the clock network that serves one unit alone belongs to it, and the rest of the tree is
    # shared.
    counts = Counter()
    ties = []
    unassigned = []
    for name, kind in kinds.items():
        if kind != "traced":
            continue
        if on_clock.get(name) and sinks[name]:
            named = sinks[name] - {"ports"}
            units[name] = next(iter(named)) if len(named) == 1 else "clock tree"
            counts["clock"] += 1
        elif votes[name]:
            ranked = sorted(votes[name].values(), reverse=True)
            if len(ranked) > 1 and ranked[0] == ranked[1]:
                ties.append(name)
            units[name] = majority(votes[name])
            counts["traced"] += 1
        elif reaches_port[name]:
            units[name] = "ports"
            counts["ports"] += 1
        else:
            unassigned.append(name)

    # Give a cell whose output drives nothing the unit of the cells that drive it
    # Synthesis keeps an inverter on the unused output of some kept registers.
    while unassigned:
        left = []
        for name in unassigned:
            tally = Counter(units[source] for source in fanin.get(name, []) if source in units)
            if tally:
                units[name] = majority(tally)
                counts["dead end"] += 1
            else:
                left.append(name)
        if len(left) == len(unassigned):
            break
        unassigned = left
    if unassigned:
        fail(f"{len(unassigned)} cells reach no register, macro or port and are driven by no cell with a unit, "
             f"for example {', '.join(unassigned[:5])}")
    return kinds, units, counts, ties


def read_power(power, log, kinds, on_clock, clock_inputs):
    design = None
    instances = {}
    with open(power) as lines:
        for line in lines:
            words = line.split()
            try:
                if words[:1] == ["DESIGN"] and len(words) == 25:
                    design = [float(word) for word in words[1:]]
                elif words[:1] == ["POWER"] and len(words) == 6:
                    instances[words[1]] = [float(word) for word in words[2:]]
                else:
                    raise ValueError
            except ValueError:
                fail(f"cannot read this line of {power}: {line.strip()[:160]}")
    if design is None:
        fail(f"{power} holds no design power")
    missing = [name for name in kinds if name not in instances]
    if missing:
        fail(f"{power} gives no power for {len(missing)} instances, for example {missing[0]}")

    # Read the annotation and the clock pins' internal power from the log
    text_lines = []
    clock_pin = defaultdict(float)
    traced_pins = set()
    wanted = {(name, pin) for name, kind in kinds.items() if kind == "register" and not on_clock.get(name)
              for pin in clock_inputs.get(name, [])}
    block = None
    traced = 0
    with open(log, errors="replace") as lines:
        for line in lines:
            if not line.startswith("power: "):
                text_lines.append(line)
                continue
            traced += 1
            body = line[len("power: "):].rstrip("\n")
            words = body.split()
            if body.startswith("internal input "):
                match = re.match(r"internal input (\S+)/(\w+) cap \S+$", body)
                if not match:
                    fail(f"cannot read this line of the power trace in {log}: {line.strip()[:160]}")
                block = (plain(match.group(1)), match.group(2))
                if block in wanted:
                    traced_pins.add(block)
            elif body.startswith(("internal output ", "find power ", "leakage ", "switching ")):
                block = None
            elif words[:2] == ["when", "act/ns"]:
                continue
            elif len(words) >= 2 and words[1] == "->":
                continue
            elif block is not None and words[:1] == [block[1]]:
                if words[-2:] == ["no", "pg_pin"]:
                    words = words[:-1]
                try:
                    value = float(words[-2])
                    [float(word) for word in words[-5:-2]]
                except (ValueError, IndexError):
                    fail(f"cannot read this line of the power trace in {log}: {line.strip()[:160]}")
                if block in wanted:
                    clock_pin[block[0]] += value
            else:
                fail(f"cannot read this line of the power trace in {log}: {line.strip()[:160]}")
    if traced == 0:
        fail(f"{log} holds no power trace")
    untraced = sorted(wanted - traced_pins)
    if untraced:
        fail(f"the power trace gives no internal power for {len(untraced)} register clock pins, "
             f"for example {'/'.join(untraced[0])}")
    text = "".join(text_lines)
    annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        fail(f"no activity annotation in {log}")
    pins = int(annotated.group(1))
    share = 100.0 * pins / max(1, pins + int(unannotated.group(1)))
    if share < idle_power.MIN_ANNOTATED_PCT:
        fail(f"only {share:.1f}% of the pins take their activity from the dump, "
             f"limit {idle_power.MIN_ANNOTATED_PCT:.0f}%")
    return design, instances, clock_pin, share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default="", help="final .odb of the design")
    parser.add_argument("--build", default=str(ROOT / "build" / "checks" / "unit_report"))
    parser.add_argument("--vcd", action="append", default=[], metavar="WINDOW=FILE",
                        help="take this replay dump for a window instead of replaying it")
    arguments = parser.parse_args()
    given = {}
    for entry in arguments.vcd:
        window, _, name = entry.partition("=")
        if window not in idle_power.WINDOWS or not name:
            fail(f"--vcd {entry} does not name load or idle and a file")
        given[window] = Path(name).resolve()
        if not given[window].is_file():
            fail(f"the {window} dump {given[window]} not found")
    if not arguments.database:
        fail("no database given")
    database = Path(arguments.database).resolve()
    if database.suffix != ".odb" or not database.is_file():
        fail(f"{database} is not an .odb database")
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # Measure both windows
    pinned = window_dumps(database, build, given)
    graph, results = measure(database, build, pinned)

    # Give every placed cell a unit
    say(f"reading the instances and nets from {graph}")
    masters, on_clock, clock_inputs, unplaced, fanout, fanin = read_graph(graph)
    kinds, units, counts, ties = assign_units(masters, on_clock, fanout, fanin)
    named = sum(1 for kind in kinds.values() if kind in ("register", "macro"))
    say(f"{named} registers, clock gates and macros take the unit in their name, {counts['traced']} cells the unit "
        f"that their output reaches first, {counts['clock']} clock tree cells the unit that they clock, "
        f"{counts['ports']} cells reach only output ports, {counts['dead end']} cells drive nothing and take the unit "
        f"of their inputs")
    if ties:
        say(f"{len(ties)} cells reach two units equally often at their nearest depth and take the one first in "
            f"the report's order, for example {', '.join(ties[:3])}")
    if unplaced:
        say(f"{unplaced} instances are not placed and are left out")

    # Write the unit of each cell for the layout picture
    assignment = build / "units.txt"
    with open(assignment, "w") as output:
        for name in sorted(units):
            output.write(f"{name} {units[name].replace(' ', '_')}\n")
    say(f"wrote the unit of {len(units)} cells to {assignment}")

    # Count cells and Vt by unit
    cells = defaultdict(Counter)
    for name, kind in kinds.items():
        if kind in ("register", "traced"):
            vt = vt_mix.VT_NAMES[vt_mix.CELL.match(masters[name]).group(1)]
            cells[units[name]][vt] += 1
            cells[units[name]]["cells"] += 1
            cells[units[name]]["registers"] += kind == "register"
    total = Counter()
    for counter in cells.values():
        total.update(counter)
    order = sorted(cells, key=unit_key)
    show()
    show("Units are instance paths cut at the top level of trenchet_beq, and one level deeper under acquire "
         "and filter_unit.")
    show("Tap, fill and decap cells and the macros are left out.")
    show()
    header = f"{'unit':20} {'cells':>7} {'registers':>9} {'SLVT':>6} {'LVT':>6} {'RVT':>6} {'SLVT %':>7} " \
             f"{'of all SLVT %':>13}"
    show(header)
    sram = total["SRAM"] > 0
    for unit in order + ["all"]:
        counter = total if unit == "all" else cells[unit]
        show(f"{unit:20} {counter['cells']:7d} {counter['registers']:9d} {counter['SLVT']:6d} {counter['LVT']:6d} "
             f"{counter['RVT']:6d} {100.0 * counter['SLVT'] / max(1, counter['cells']):7.1f} "
             f"{100.0 * counter['SLVT'] / max(1, total['SLVT']):13.1f}" + (f" SRAM {counter['SRAM']}" if sram else ""))

    # Sum power by unit
    power = {}
    shares = {}
    for window, (path, log) in results.items():
        say(f"reading the {window} window's power")
        design, instances, clock_pin, shares[window] = read_power(path, log, kinds, on_clock, clock_inputs)
        # The design's groups: total, sequential, combinational, clock, macro and pad, each internal,
        # switching, leakage and total
        standard = design[3] - design[19] - design[23]
        by_unit = defaultdict(Counter)
        network = Counter()
        macro = 0.0
        for name, kind in kinds.items():
            value = instances[name][3]
            if kind == "macro":
                macro += value
                continue
            if kind == "physical":
                if value != 0.0:
                    by_unit["tap, fill and decap"]["total"] += value
                continue
            unit = units[name]
            by_unit[unit]["total"] += value
            if on_clock.get(name):
                by_unit[unit]["clock"] += value
                network["clock gates" if REGISTER.match(masters[name]) else "tree buffers and inverters"] += value
            elif name in clock_pin:
                by_unit[unit]["clock"] += clock_pin[name]
                network["register clock pins"] += clock_pin[name]
        summed = sum(counter["total"] for counter in by_unit.values())
        tree = network["clock gates"] + network["tree buffers and inverters"]
        power[window] = (by_unit, network, summed, standard, macro, design[19], tree, design[15])

    show()
    show("Standard-cell power at TT in mW. A unit's clock part is its own clock gates and clock buffers and the "
         "internal power of its registers' clock pins.")
    show()
    show(f"{'unit':20} {'load':>8} {'clock':>8} {'idle':>8} {'clock':>8} {'idle/load %':>11} {'of idle %':>9}")
    units_shown = sorted(set(power["load"][0]) | set(power["idle"][0]), key=unit_key)
    for unit in units_shown + ["all"]:
        if unit == "all":
            load = Counter(total=power["load"][2], clock=sum(c["clock"] for c in power["load"][0].values()))
            idle = Counter(total=power["idle"][2], clock=sum(c["clock"] for c in power["idle"][0].values()))
        else:
            load, idle = power["load"][0][unit], power["idle"][0][unit]
        show(f"{unit:20} {load['total'] * 1e3:8.3f} {load['clock'] * 1e3:8.3f} {idle['total'] * 1e3:8.3f} "
             f"{idle['clock'] * 1e3:8.3f} {100.0 * idle['total'] / load['total'] if load['total'] else 0.0:11.1f} "
             f"{100.0 * idle['total'] / power['idle'][2]:9.1f}")
    show()
    show(f"{'clock network':28} {'load':>8} {'idle':>8}")
    for part in ("tree buffers and inverters", "clock gates", "register clock pins"):
        show(f"{part:28} {power['load'][1][part] * 1e3:8.3f} {power['idle'][1][part] * 1e3:8.3f}")
    show(f"{'all':28} {sum(power['load'][1].values()) * 1e3:8.3f} {sum(power['idle'][1].values()) * 1e3:8.3f}")
    show()

    # Hold the sums to the design's own report
    wrong = []
    for window, (by_unit, network, summed, standard, macro, design_macro, tree, design_clock) in power.items():
        for what, ours, theirs in (("standard cells", summed, standard), ("macros", macro, design_macro),
                                   ("tree buffers and clock gates", tree, design_clock)):
            error = 100.0 * abs(ours - theirs) / theirs if theirs else (0.0 if ours == 0 else 100.0)
            say(f"{window} window, {what}: {ours * 1e3:.3f} mW summed by instance, {theirs * 1e3:.3f} mW in the "
                f"design report ({error:.2f}% apart)")
            if error > MAX_MISMATCH_PCT:
                wrong.append(f"the {window} window's {what} sum to {ours * 1e3:.3f} mW against {theirs * 1e3:.3f} mW, "
                             f"more than {MAX_MISMATCH_PCT:.0f}% apart")
        say(f"{window} window: {shares[window]:.1f}% of the pins annotated from the dump")
    if wrong:
        fail("; ".join(wrong))
    print(f"report-units: PASS {len(order)} units, {total['cells']} cells, standard-cell power "
          f"{power['load'][2] * 1e3:.3f} mW at full load and {power['idle'][2] * 1e3:.3f} mW idle", flush=True)


if __name__ == "__main__":
    main()
