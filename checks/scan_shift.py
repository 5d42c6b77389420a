#!/usr/bin/env python3
# Scan shift flush of every chain

import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 17
CHAIN_CLOCKS = ["core_clk"] * 16 + ["fab_clk"]
MARGIN = 64
MAX_CYCLES = 65536
SEED = 17
THREADS = os.environ.get("CHECK_THREADS", "4")

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^(DLL|DHL)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
DECLARATIONS = ("module", "input", "output", "inout", "wire", "endmodule")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")

started = time.monotonic()


def say(message):
    print(f"check-scan-shift: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def run(command, log, limit):
    try:
        result = subprocess.run([str(part) for part in command], capture_output=True, text=True, timeout=limit)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{Path(str(command[0])).name} did not finish within {limit} s")
    log.write_text(result.stdout + result.stderr)
    return result


def net_name(text):
    return text.strip().lstrip("\\")


def write_netlist(database, path):
    script = path.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {path}\n")
    path.unlink(missing_ok=True)
    result = run(["openroad", "-no_init", "-no_splash", "-exit", script], path.with_suffix(".log"), 600)
    if result.returncode != 0 or not path.is_file():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"openroad could not write a netlist from {database}")


def read_netlist(path):
    # Read the one flat module; a statement of any other kind stops the check
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", path.read_text(), flags=re.S)
    instances = {}
    aliases = {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword == "module":
            modules += 1
            continue
        if keyword in DECLARATIONS:
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases[net_name(right)] = net_name(left)
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"cannot read this statement in {path}: {statement[:120]}")
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3) + " ") if net.strip()}
        instances[net_name(match.group(2))] = (match.group(1), pins)
    if modules != 1:
        fail(f"{path} holds {modules} modules, expected one flat module")
    return instances, aliases


def clock_source(net, drivers, instances, aliases_to):
    # Walk back through buffers, inverters and clock gates to a port
    for _ in range(64):
        if net in CHAIN_CLOCKS:
            return net
        if net in aliases_to:
            net = aliases_to[net]
            continue
        if len(drivers[net]) != 1:
            return f"{len(drivers[net])} drivers on {net}"
        name = drivers[net][0][0]
        cell, pins = instances[name]
        if CLOCK_GATE.match(cell):
            net = pins.get("CLK", "")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = pins.get("A", "")
        else:
            return f"{cell} {name}"
    return "a loop"


def trace_chains(instances, aliases):
    sinks = defaultdict(list)
    drivers = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            sinks[net].append((name, cell, pin))
            if pin in OUTPUT_PINS:
                drivers[net].append((name, pin))
    for net, port in aliases.items():
        drivers[port].append((f"assign from {net}", ""))
    aliases_to = {port: net for net, port in aliases.items()}
    outputs = {f"scan_out[{index}]" for index in range(CHAINS)}

    # Follow each chain from its input port, noting every fault on the way
    chains = []
    for index in range(CHAINS):
        problems = []
        end = f"scan_out[{index}]"
        if len(drivers[end]) != 1:
            names = ", ".join(f"{name}/{pin}" if pin else name for name, pin in drivers[end]) or "none"
            problems.append(f"{end} has {len(drivers[end])} drivers ({names})")
        net = f"scan_in[{index}]"
        stages = []
        inversions = 0
        while True:
            found = []
            pending = [(net, 0)]
            seen = set()
            while pending:
                current, parity = pending.pop()
                if current in seen or not current:
                    continue
                seen.add(current)
                port = aliases.get(current, current)
                if port in outputs:
                    found.append(("port", port, parity))
                for name, cell, pin in sinks.get(current, []):
                    if pin == "A" and BUFFER.match(cell):
                        pending.append((instances[name][1].get("Y"), parity))
                    elif pin == "A" and INVERTER.match(cell):
                        pending.append((instances[name][1].get("Y"), parity ^ 1))
                    elif pin == "D" and LATCH.match(cell):
                        pending.append((instances[name][1].get("Q"), parity))
                    elif pin == "SI" and SCAN_FLOP.match(cell):
                        found.append(("flop", name, parity))
            if len(found) != 1:
                places = ", ".join(name for _, name, _ in found) or "nothing"
                problems.append(f"breaks after {len(stages)} flops at net {net}, which reaches {places}")
                break
            kind, name, parity = found[0]
            inversions += parity
            if kind == "port":
                if name != end:
                    problems.append(f"ends on {name}")
                break
            if name in stages:
                problems.append(f"loops at {name}")
                break
            stages.append(name)
            inversions += 1
            net = instances[name][1].get("QN")

        # Check that every flop of the chain hangs on the chain's clock
        sources = defaultdict(int)
        for name in stages:
            sources[clock_source(instances[name][1].get("CLK", ""), drivers, instances, aliases_to)] += 1
        if set(sources) - {CHAIN_CLOCKS[index]}:
            others = ", ".join(f"{count} from {source}" for source, count in sources.items()
                               if source != CHAIN_CLOCKS[index])
            problems.append(f"flops not clocked from {CHAIN_CLOCKS[index]}: {others}")
        clock = "/".join(sorted(sources)) if sources else "-"
        chains.append({"length": len(stages), "polarity": inversions % 2, "clock": clock,
                       "stages": stages, "problems": problems})
    return chains


def write_pattern(path, cycles):
    generator = random.Random(SEED)
    inputs = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    with open(path, "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(inputs[index][cycle]) for index in reversed(range(CHAINS))) + "\n")
    return inputs


def repeats(inputs, outputs, delay, polarity):
    return all(outputs[cycle] == str(inputs[cycle - delay] ^ polarity) for cycle in range(delay, len(inputs)))


def measure(inputs, outputs, expected):
    # Try the traced delay first, then every delay that leaves at least MARGIN cycles to compare
    cycles = len(inputs)
    for delay in [expected] + list(range(cycles - MARGIN + 1)):
        if delay > cycles - MARGIN:
            continue
        for polarity in (0, 1):
            if repeats(inputs, outputs, delay, polarity):
                return delay, polarity
    return None, None


def simulate(build, netlist, cycles):
    pattern = build / "pattern.txt"
    inputs = write_pattern(pattern, cycles)

    # Build the cell models and the testbench with Verilator
    cells = build / "cells_verilator.v"
    result = subprocess.run([sys.executable, ROOT / "checks" / "cell_models.py", "--simulator", "verilator",
                             "--out", cells])
    if result.returncode != 0:
        fail("no cell models")
    macros = sorted((ROOT / "rtl" / "macros").glob("*.sv"))
    if len(macros) != 4:
        fail(f"expected the four macro models in rtl/macros, found {len(macros)}")
    objects = build / "verilator"
    program = objects / "scan_shift"
    program.unlink(missing_ok=True)
    say(f"building the simulation with Verilator on {THREADS} threads")
    # C++ optimization is left off, because the build, not the short run, takes the time.
    command = ["verilator", "--binary", "--timing", "-j", THREADS, "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--Mdir", objects,
               "--top-module", "scan_shift_tb", "-o", "scan_shift",
               ROOT / "checks" / "scan_shift_tb.sv", netlist, cells] + macros
    result = run(command, build / "compile.log", 1800)
    if result.returncode != 0 or not program.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        print("\n".join(errors[:20]))
        fail(f"Verilator could not build the netlist, see {build / 'compile.log'}")
    say(f"built in {time.monotonic() - started:.0f} s")

    # Shift the pattern
    trace = build / "trace.txt"
    trace.unlink(missing_ok=True)
    say(f"simulating {cycles} shift cycles")
    result = run([program, f"+pattern={pattern}", f"+trace={trace}", f"+cycles={cycles}"], build / "run.log", 600)
    for line in result.stdout.splitlines():
        if line.startswith("scan-shift:"):
            print(line, flush=True)
    if result.returncode != 0 or not trace.is_file() or "scan-shift: done" not in result.stdout:
        fail(f"simulation did not finish, see {build / 'run.log'}")
    rows = trace.read_text().split()
    if len(rows) != cycles or any(len(row) != CHAINS for row in rows):
        fail(f"trace has {len(rows)} rows, expected {cycles}")
    outputs = [[row[CHAINS - 1 - index] for row in rows] for index in range(CHAINS)]
    return inputs, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="?", default="", help="scan-stitched .odb or netlist")
    parser.add_argument("--build", default=str(ROOT / "build" / "checks" / "scan_shift"))
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    if not arguments.design:
        fail("no design given")
    design = Path(arguments.design).resolve()
    if not design.is_file():
        fail(f"{design} not found")

    # Get the netlist
    if design.suffix == ".odb":
        netlist = build / "scan_netlist.v"
        say(f"writing the netlist of {design}")
        write_netlist(design, netlist)
    else:
        netlist = design

    # Trace the chains
    say(f"tracing chains in {netlist}")
    instances, aliases = read_netlist(netlist)
    chains = trace_chains(instances, aliases)
    scan_flops = sum(1 for cell, _ in instances.values() if SCAN_FLOP.match(cell))
    plain_flops = sorted(name for name, (cell, _) in instances.items() if PLAIN_FLOP.match(cell))
    on_chains = sum(chain["length"] for chain in chains)
    say(f"{len(instances)} instances, {scan_flops} scan flops, {on_chains} of them traced on {CHAINS} chains, "
        f"{len(plain_flops)} flops without scan")
    if scan_flops == 0:
        fail(f"no scan flops in {netlist}")

    # Shift long enough to flush every flop even if all of them formed one chain
    longest = max(chain["length"] for chain in chains)
    cycles = max(2 * longest, scan_flops) + MARGIN
    if cycles > MAX_CYCLES:
        fail(f"{cycles} shift cycles needed, the testbench holds {MAX_CYCLES}")
    inputs, outputs = simulate(build, netlist, cycles)

    # Compare each output with its own input, and name the input that it repeats instead
    failures = []
    shifted_total = 0
    say(f"{'chain':>5} {'clock':10} {'traced':>6} {'shifted':>7} {'inverts':>7}  result")
    for index, chain in enumerate(chains):
        delay, polarity = measure(inputs[index], outputs[index], chain["length"])
        problems = list(chain["problems"])
        if delay is None:
            for other in range(CHAINS):
                if other == index:
                    continue
                found, _ = measure(inputs[other], outputs[index], chains[other]["length"])
                if found is not None:
                    problems.append(f"scan_out[{index}] repeats scan_in[{other}] after {found} cycles")
                    break
            else:
                problems.append(f"scan_out[{index}] does not repeat scan_in[{index}]")
        else:
            shifted_total += delay
            if delay != chain["length"]:
                problems.append(f"shifts {delay} cycles, traced {chain['length']} flops")
            if polarity != chain["polarity"]:
                problems.append("inverts against the traced polarity")
        shifted = "none" if delay is None else str(delay)
        inverts = "-" if polarity is None else ("yes" if polarity else "no")
        say(f"{index:5d} {chain['clock'][:10]:10} {chain['length']:6d} {shifted:>7} {inverts:>7}  "
            f"{'ok' if not problems else 'WRONG'}")
        failures += [f"chain {index} {problem}" for problem in problems]

    # Every scan flop sits on a chain and no flop lacks scan
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops without scan, such as {', '.join(plain_flops[:5])}")
    if on_chains != scan_flops:
        failures.append(f"{scan_flops - on_chains} scan flops are on no chain")
    if shifted_total != scan_flops:
        failures.append(f"the chains shift through {shifted_total} flops, the netlist holds {scan_flops}")
    say(f"flops shifted {shifted_total} of {scan_flops}, longest chain {longest}, "
        f"run time {time.monotonic() - started:.0f} s")
    for failure in failures[:20]:
        say(f"  {failure}")
    if failures:
        fail(f"{len(failures)} faults, first: {failures[0]}")
    say(f"PASS {CHAINS} chains, {shifted_total} flops flushed")


if __name__ == "__main__":
    main()
