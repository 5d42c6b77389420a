#!/usr/bin/env python3
# Idle against full-load standard-cell power

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
IDLE_LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 99.0
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
THREADS = max(2, int(os.environ.get("CHECK_THREADS", "4")))
STARTED = time.monotonic()


def say(message):
    print(f"check-idle-power: [{time.monotonic() - STARTED:5.0f} s] {message}", flush=True)


def fail(message):
    print(f"check-idle-power: FAIL {message}", flush=True)
    sys.exit(1)


def run(command, log, timeout=1800, env=None):
    try:
        result = subprocess.run([str(part) for part in command], capture_output=True, text=True, cwd=ROOT,
                                timeout=timeout, env={**os.environ, **(env or {})})
    except subprocess.TimeoutExpired:
        fail(f"{Path(str(command[0])).name} ran past {timeout} s, see {log}")
    log.write_text(result.stdout + result.stderr)
    return result


def write_netlist(database, build):
    # Write the netlist and, for each signal net, the instance pins on it
    netlist = build / "netlist.v"
    nets = build / "nets.txt"
    script = build / "write_netlist.tcl"
    script.write_text(f"""read_db {database}
write_verilog {netlist}
set out [open {nets} w]
foreach net [[ord::get_db_block] getNets] {{
  if {{[$net getSigType] in {{POWER GROUND}}}} {{
    continue
  }}
  set pins {{}}
  foreach iterm [$net getITerms] {{
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }}
  puts $out "[$net getName] [join $pins]"
}}
close $out
""")
    for path in (netlist, nets):
        path.unlink(missing_ok=True)
    result = run(["openroad", "-no_init", "-no_splash", "-exit", script], build / "write_netlist.log", 600)
    if result.returncode != 0 or not netlist.is_file() or not nets.is_file():
        fail(f"openroad could not write the netlist of {database}, see {build / 'write_netlist.log'}")
    return netlist, nets


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


def start_build(name, sources, options, build):
    # Reuse an earlier build of the same sources and options
    objects = build / name
    program = objects / name
    stamp = objects / "inputs.sha256"
    files = [source for source in sources if Path(source).suffix in (".v", ".sv", ".vlt")]
    key = digest(files, " ".join(str(part) for part in options + sources))
    if program.is_file() and stamp.is_file() and stamp.read_text() == key:
        say(f"reusing the {name} build in {objects}")
        return None
    shutil.rmtree(objects, ignore_errors=True)
    # Keep C++ optimization low, because compiling the netlist takes longer than running it.
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS // 2), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--Mdir", objects, "-o", name] + options + sources
    log = open(build / f"{name}_build.log", "w")
    process = subprocess.Popen([str(part) for part in command], stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    return process, log, program, stamp, key


def finish_build(name, started, build, timeout):
    if started is None:
        return
    process, log, program, stamp, key = started
    try:
        process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"the {name} build ran past {timeout} s, see {build / f'{name}_build.log'}")
    log.close()
    if process.returncode != 0 or not program.is_file():
        errors = [line for line in (build / f"{name}_build.log").read_text().splitlines() if "%Error" in line]
        print("\n".join(errors[:10]))
        fail(f"Verilator could not build {name}, see {build / f'{name}_build.log'}")
    stamp.write_text(key)


def vcd_span(vcd):
    # First and last time stamp of a dump, in ps
    first = None
    with open(vcd, "rb") as lines:
        for line in lines:
            if line.startswith(b"#"):
                first = int(line[1:])
                break
    if first is None:
        return None
    with open(vcd, "rb") as tail:
        tail.seek(max(0, vcd.stat().st_size - 65536))
        stamps = [line for line in tail.read().splitlines() if line.startswith(b"#")]
    return first, int(stamps[-1][1:])


def annotate_pins(vcd, nets, scope, out):
    # Give every instance pin on a dumped net the net's id
    # OpenSTA annotates pins and ports only, and the dump holds the netlist's nets, so each scalar net
    # gets its pins as aliases in scopes named after the instances. OpenDB escapes the brackets in net
    # and instance names (x\[3\]) and Verilator dumps them plain, so nets are matched unescaped. The
    # scopes keep OpenDB's escaped instance names, which OpenSTA finds as well as the plain form.
    pins = {}
    with open(nets) as lines:
        for line in lines:
            words = line.split()
            if len(words) > 1:
                pins[words[0].replace("\\[", "[").replace("\\]", "]")] = words[1:]
    header = []
    path = []
    aliases = {}
    found = set()
    with open(vcd, "rb") as source:
        while True:
            raw = source.readline()
            if not raw:
                return None
            line = raw.decode()
            words = line.split()
            if words[:1] == ["$scope"]:
                path.append(words[2])
                if len(path) > len(scope):
                    continue
            elif words[:1] == ["$upscope"]:
                if path == scope:
                    for instance, entries in aliases.items():
                        header.append(f"$scope module {instance} $end\n")
                        header.extend(f"$var wire 1 {code} {pin} $end\n" for pin, code in entries)
                        header.append("$upscope $end\n")
                depth = len(path)
                path.pop()
                if depth > len(scope):
                    continue
            elif words[:1] == ["$var"] and path == scope and words[2] == "1" and words[4] in pins:
                found.add(words[4])
                for pin in pins[words[4]]:
                    instance, name = pin.rsplit("/", 1)
                    aliases.setdefault(instance, []).append((name, words[3]))
            elif words[:1] == ["$var"] and len(path) > len(scope):
                continue
            header.append(line)
            if words[:1] == ["$enddefinitions"]:
                break
        with open(out, "wb") as target:
            target.write("".join(header).encode())
            shutil.copyfileobj(source, target, 1 << 24)
    missing = sorted(net for net in pins if net not in found)
    return len(found), sum(len(entries) for entries in aliases.values()), missing, sum(len(pins[net]) for net in missing)


def standard_cell_power(text):
    # Take the Total column of report_power, less macros and pads
    totals = {}
    for group in ("Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{group}(?:[ \t]+[-+.\de]+){{3}}[ \t]+([-+.\de]+)", text, re.M)
        if not match:
            return None
        totals[group] = float(match.group(1))
    return totals["Total"] - totals["Macro"] - totals["Pad"], totals["Clock"], totals["Macro"]


def workload_builds(database, build):
    # Write the netlist and the cell models
    say(f"writing the netlist of {database}")
    netlist, nets = write_netlist(database, build)
    cells = build / "cells_verilator.v"
    result = run([sys.executable, ROOT / "checks" / "cell_models.py", "--simulator", "verilator", "--out", cells],
                 build / "cell_models.log", 600)
    if result.returncode != 0 or not cells.is_file():
        fail(f"no cell models, see {build / 'cell_models.log'}")
    macros = sorted((ROOT / "rtl" / "macros").glob("*.sv"))
    if len(macros) != 4:
        fail(f"expected the four macro models in rtl/macros, found {len(macros)}")

    # List the workload bench and the replay on the netlist
    # Verilator stops with an internal error when it traces the netlist inside the bench, so the bench
    # only records the ports and a plain replay of them on the same netlist writes the dump. The replay
    # compares every output with the record.
    window_source = ROOT / "checks" / "power_window.sv"
    bind = build / "capture_bind.sv"
    bind.write_text("bind trenchet_beq_tb power_capture capture ();\n")
    trace_config = build / "trace.vlt"
    trace_config.write_text('`verilator_config\ntracing_off -file "*/cells_verilator.v"\n'
                            'tracing_off -file "*/rtl/macros/*"\n')
    builds = [("workload", [window_source, bind, ROOT / "tb" / "trenchet_beq_tb.sv", netlist, "-v", cells] + macros,
               ["--top-module", "trenchet_beq_tb"]),
              ("replay", [trace_config, window_source, netlist, "-v", cells] + macros,
               ["--top-module", "power_replay", "--trace", "--trace-underscore"])]
    return nets, builds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default="", help="placed or final .odb of the design")
    parser.add_argument("--build", default=str(ROOT / "build" / "checks" / "idle_power"))
    parser.add_argument("--idle-window", nargs=2, metavar=("START", "END"), default=WINDOWS["idle"],
                        help="FIGURE names that bound the idle window")
    parser.add_argument("--vcd", action="append", default=[], metavar="WINDOW=FILE",
                        help="measure this dump for a window instead of simulating it")
    arguments = parser.parse_args()
    windows = {"load": WINDOWS["load"], "idle": tuple(arguments.idle_window)}
    given = {}
    for entry in arguments.vcd:
        window, _, name = entry.partition("=")
        if window not in windows or not name:
            fail(f"--vcd {entry} does not name load or idle and a file")
        given[window] = Path(name).resolve()
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    if not arguments.database:
        fail("no database given")
    database = Path(arguments.database).resolve()
    if database.suffix != ".odb" or not database.is_file():
        fail(f"{database} is not an .odb database")

    nets, builds = workload_builds(database, build)
    say(f"building the workload bench and the replay on the netlist with Verilator, {THREADS} threads")
    started = [(name, start_build(name, sources, options, build)) for name, sources, options in builds]
    for name, handle in started:
        finish_build(name, handle, build, 1800)
    say("built")

    # Run the whole workload and record its ports
    capture = build / "capture.txt"
    capture.unlink(missing_ok=True)
    say("running the workload on the netlist")
    result = run([build / "workload" / "workload", "+test=workload", f"+capture={capture}"], build / "workload.log", 900)
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", result.stdout, re.M))
    # Verilator's own report follows the bench's last line
    bench_lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    bench_passed = (result.returncode == 0 and bench_lines[-1:] == ["BENCH PASS"]
                    and "BENCH FAIL" not in result.stdout)
    for line in result.stdout.splitlines():
        if line.startswith(("FIGURE", "BENCH", "power-capture")):
            say(line)
    missing = [name for pair in windows.values() for name in pair if name not in figures]
    if missing:
        fail(f"the workload printed no {', '.join(missing)}")
    if not capture.is_file():
        fail("the workload wrote no port record")
    bounds = {}
    for window, (start, end) in windows.items():
        try:
            bounds[window] = (float(figures[start]), float(figures[end]))
        except ValueError:
            fail(f"{start} or {end} is not a time: {figures[start]}, {figures[end]}")
        if bounds[window][1] <= bounds[window][0]:
            fail(f"the {window} window ends at {bounds[window][1]} ns, not after its start at {bounds[window][0]} ns")
    load, idle = bounds["load"], bounds["idle"]
    if idle[0] < load[1] and load[0] < idle[1]:
        fail(f"the idle window {idle[0]} to {idle[1]} ns overlaps the full-load window {load[0]} to {load[1]} ns")
    say("note: nothing is shortened, the workload runs whole and each window is dumped from its start to its end")

    # Dump each window
    pinned = {}
    unmatched = {}
    for window, (start, end) in bounds.items():
        vcd = build / f"{window}.vcd"
        if window in given:
            say(f"taking the {window} window from {given[window]}")
            if not given[window].is_file():
                fail(f"{given[window]} not found")
            shutil.copyfile(given[window], vcd)
        else:
            vcd.unlink(missing_ok=True)
            say(f"replaying the {window} window, {start:.3f} to {end:.3f} ns")
            result = run([build / "replay" / "replay", f"+capture={capture}", f"+window_start_ns={start}",
                          f"+window_end_ns={end}", f"+vcd={vcd}"], build / f"{window}_replay.log", 900)
            done = re.search(r"^power-replay: done, (\d+) time steps replayed, (\d+) with outputs", result.stdout, re.M)
            if not done or not vcd.is_file():
                print("\n".join(line for line in result.stdout.splitlines() if line.startswith("power-replay")))
                fail(f"no dump of the {window} window, see {build / f'{window}_replay.log'}")
            if int(done.group(2)) > 0:
                fail(f"the replay's outputs differ from the workload's in {done.group(2)} time steps, "
                     f"see {build / f'{window}_replay.log'}")
            say(f"{done.group(1)} time steps replayed, outputs as recorded")

        # Refuse a dump that does not span the window
        span = vcd_span(vcd)
        if span is None or abs(span[0] - start * 1000) > 1 or abs(span[1] - end * 1000) > 1:
            shown = "no time stamps" if span is None else f"{span[0] / 1000:.3f} to {span[1] / 1000:.3f} ns"
            fail(f"the {window} dump covers {shown}, not the {window} window {start:.3f} to {end:.3f} ns")

        # Alias the nets' pins
        pinned[window] = build / f"{window}_pins.vcd"
        counted = annotate_pins(vcd, nets, ["power_replay", "dut"], pinned[window])
        vcd.unlink()
        if counted is None or counted[0] == 0:
            fail(f"the {window} dump holds no net of the netlist under power_replay.dut")
        say(f"{window} dump: {counted[0]} nets, {counted[1]} pins, {pinned[window].stat().st_size / 1e6:.0f} MB")
        unmatched[window] = counted[3]
        if counted[2]:
            say(f"{window} dump: {len(counted[2])} nets with {counted[3]} pins of the netlist are not scalars in the "
                f"dump, so their pins take propagated activity, for example {' '.join(counted[2][:8])}")

    # Measure both windows side by side
    say("measuring both windows with OpenSTA at TT")
    measuring = {}
    for window, vcd in pinned.items():
        log = open(build / f"{window}_power.log", "w")
        command = ["openroad", "-threads", str(THREADS // 2), "-no_init", "-no_splash", "-exit",
                   str(ROOT / "checks" / "power.tcl")]
        environment = {**os.environ, "CHECK_DB": str(database), "CHECK_VCD": str(vcd), "CHECK_SCOPE": "power_replay/dut"}
        measuring[window] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                              env=environment), log)
    power = {}
    tree_cells = 0
    for window, (process, log) in measuring.items():
        try:
            process.wait(timeout=1800)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"OpenSTA ran past 1800 s on the {window} window")
        log.close()
        pinned[window].unlink()
        text = (build / f"{window}_power.log").read_text()
        annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
        tree = re.search(r"^Tree buffers and inverters (\d+)", text, re.M)
        measured = standard_cell_power(text)
        if process.returncode != 0 or measured is None or not annotated or not unannotated or not tree:
            print("\n".join(text.splitlines()[-15:]))
            fail(f"no power report for the {window} window, see {build / f'{window}_power.log'}")
        pins_annotated = int(annotated.group(1))
        pins_left = int(unannotated.group(1))
        share = 100.0 * pins_annotated / max(1, pins_annotated + pins_left)
        power[window] = measured
        tree_cells = int(tree.group(1))
        say(f"{window} window {measured[0] * 1e3:.3f} mW of standard cells, {pins_annotated} pins annotated "
            f"({share:.1f}%), {pins_left} not")
        if pins_left > unmatched[window]:
            say(f"{window} window: OpenSTA found no pin for {pins_left - unmatched[window]} of the aliases")
        if share < MIN_ANNOTATED_PCT:
            fail(f"only {pins_annotated} pins ({share:.1f}%) take their activity from the {window} dump, "
                 f"limit {MIN_ANNOTATED_PCT:.0f}%")

    # Judge
    if power["load"][0] <= 0:
        fail("full-load power is zero")
    ratio = 100.0 * power["idle"][0] / power["load"][0]
    say(f"{'window':6} {'ns':>21} {'cells mW':>9} {'clock mW':>9} {'macros mW':>10}")
    for window in ("load", "idle"):
        start, end = bounds[window]
        cells_mw, clock_mw, macro_mw = (value * 1e3 for value in power[window])
        say(f"{window:6} {start:10.3f}-{end:10.3f} {cells_mw:9.3f} {clock_mw:9.3f} {macro_mw:10.3f}")
    if tree_cells == 0:
        say("note: the database has no clock tree yet, so the clocks are ideal and the tree's own power is missing "
            "from both windows")
    say(f"idle is {ratio:.1f}% of full load, limit {IDLE_LIMIT_PCT:.0f}%")
    if not bench_passed:
        fail("the workload did not end with BENCH PASS on this netlist, so its activity is not the workload's")
    if ratio > IDLE_LIMIT_PCT:
        fail(f"idle {ratio:.1f}% of full load, limit {IDLE_LIMIT_PCT:.0f}%")
    print(f"check-idle-power: PASS idle {ratio:.1f}% of full load, limit {IDLE_LIMIT_PCT:.0f}%")


if __name__ == "__main__":
    main()
