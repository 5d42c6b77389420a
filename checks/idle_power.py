#!/usr/bin/env python3
# Idle against full-load standard-cell power

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
IDLE_LIMIT_PCT = 15.0
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}


def fail(message):
    print(f"check-idle-power: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout=3600):
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True, cwd=ROOT,
                            timeout=timeout)
    log.write_text(result.stdout + result.stderr)
    return result


def dut_scope(vcd):
    # Find the bench's dut among the VCD's scopes
    path = []
    with open(vcd) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["$scope"]:
                path.append(words[2])
                if words[2] == "dut" and "trenchet_beq_tb" in path:
                    return "/".join(path)
            elif words[:1] == ["$upscope"]:
                path.pop()
            elif words[:1] == ["$enddefinitions"]:
                break
    return None


def standard_cell_power(text):
    # Take the Total column of report_power, less macros and pads
    totals = {}
    for group in ("Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
        if not match:
            return None
        totals[group] = float(match.group(1))
    return totals["Total"] - totals["Macro"] - totals["Pad"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default="", help="placed .odb of the netlist to measure")
    parser.add_argument("--build", default=str(ROOT / "build" / "checks" / "idle_power"))
    parser.add_argument("--idle-window", nargs=2, metavar=("START", "END"), default=WINDOWS["idle"],
                        help="FIGURE names that bound the idle window")
    arguments = parser.parse_args()
    windows = {"load": WINDOWS["load"], "idle": tuple(arguments.idle_window)}
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    if not arguments.database:
        fail("no database given")
    database = Path(arguments.database).resolve()
    if database.suffix != ".odb" or not database.is_file():
        fail(f"{database} is not an .odb database")

    # Write the netlist and the cell models
    netlist = build / "netlist.v"
    script = build / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    print(f"check-idle-power: writing the netlist of {database}")
    result = run(["openroad", "-no_init", "-no_splash", "-exit", script], build / "write_netlist.log")
    if result.returncode != 0 or not netlist.is_file():
        fail("openroad could not write the netlist")
    cells = build / "cells_verilator.v"
    result = subprocess.run([sys.executable, str(ROOT / "checks" / "cell_models.py"),
                             "--simulator", "verilator", "--out", str(cells)])
    if result.returncode != 0:
        fail("no cell models")

    # Build the workload bench on the netlist
    macros = sorted((ROOT / "rtl" / "macros").glob("*.sv"))
    binary = build / "obj" / "sim"
    # The window module is a second top, because Verilator fails inside the bench when it is instantiated.
    # Cells are a library, so that the ones the netlist does not use make no further tops.
    command = ["verilator", "--binary", "--timing", "--trace", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTITOP", "-Mdir", build / "obj", "-o", "sim", "-j", "2",
               ROOT / "checks" / "power_window.sv", ROOT / "tb" / "trenchet_beq_tb.sv", netlist, "-v", cells] + macros
    print("check-idle-power: building the workload bench on the netlist with Verilator")
    result = run(command, build / "build.log")
    if result.returncode != 0 or not binary.is_file():
        print(result.stderr[-3000:])
        fail(f"Verilator could not build the bench, see {build / 'build.log'}")

    # Run the whole workload for its windows
    print("check-idle-power: running the workload")
    result = run([binary, "+test=workload"], build / "workload.log")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", result.stdout, re.M))
    bench_passed = result.stdout.rstrip().endswith("BENCH PASS")
    for line in result.stdout.splitlines():
        if line.startswith("FIGURE") or line.startswith("BENCH"):
            print(f"check-idle-power: {line}")
    missing = [name for pair in windows.values() for name in pair if name not in figures]
    if missing:
        fail(f"the workload printed no {', '.join(missing)}")

    # Dump and measure each window
    power = {}
    for window, (start, end) in windows.items():
        vcd = build / f"{window}.vcd"
        vcd.unlink(missing_ok=True)
        print(f"check-idle-power: dumping the {window} window, {figures[start]} to {figures[end]} ns")
        result = run([binary, "+test=workload", f"+window_start_ns={figures[start]}",
                      f"+window_end_ns={figures[end]}", f"+vcd={vcd}"], build / f"{window}_sim.log")
        if not vcd.is_file() or "power-window: done" not in result.stdout:
            fail(f"no activity dump for the {window} window")
        scope = dut_scope(vcd)
        if scope is None:
            fail(f"{vcd} has no trenchet_beq_tb dut scope")
        print(f"check-idle-power: measuring the {window} window")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "checks" / "power.tcl")],
                                capture_output=True, text=True, cwd=ROOT,
                                env={**os.environ, "CHECK_DB": str(database), "CHECK_VCD": str(vcd),
                                     "CHECK_SCOPE": scope})
        (build / f"{window}_power.log").write_text(result.stdout + result.stderr)
        annotated = re.search(r"^Annotated (\d+) pin activities", result.stdout, re.M)
        power[window] = standard_cell_power(result.stdout)
        if result.returncode != 0 or power[window] is None or not annotated or int(annotated.group(1)) == 0:
            print("\n".join(result.stdout.splitlines()[-15:]))
            fail(f"no power report for the {window} window, see {build / f'{window}_power.log'}")
        print(f"check-idle-power: {window} window {power[window] * 1e3:.3f} mW of standard cells, "
              f"{annotated.group(1)} pins annotated")

    # Judge
    if power["load"] <= 0:
        fail("full-load power is zero")
    ratio = 100.0 * power["idle"] / power["load"]
    print(f"check-idle-power: {'window':6} {'mW':>9}")
    print(f"check-idle-power: {'load':6} {power['load'] * 1e3:9.3f}")
    print(f"check-idle-power: {'idle':6} {power['idle'] * 1e3:9.3f}")
    print(f"check-idle-power: idle is {ratio:.1f}% of full load, limit {IDLE_LIMIT_PCT:.0f}%")
    if not bench_passed:
        fail("the workload did not end with BENCH PASS on this netlist, so its activity is not the workload's")
    if ratio > IDLE_LIMIT_PCT:
        fail(f"idle {ratio:.1f}% of full load, limit {IDLE_LIMIT_PCT:.0f}%")
    print(f"check-idle-power: PASS idle {ratio:.1f}% of full load, limit {IDLE_LIMIT_PCT:.0f}%")


if __name__ == "__main__":
    main()
