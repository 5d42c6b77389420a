#!/usr/bin/env python3
# Four-state reset check in Icarus

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))


def fail(message):
    print(f"check-reset-x: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="gate-level netlist in place of the RTL")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder, for a patched copy")
    parser.add_argument("--build", default=str(ROOT / "build" / "checks" / "reset_x"))
    arguments = parser.parse_args()
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    rtl = Path(arguments.rtl).resolve()
    started = time.monotonic()

    # Collect sources
    macros = sorted((rtl / "macros").glob("*.sv"))
    if len(macros) != 4:
        fail(f"expected the four macro models in rtl/macros, found {len(macros)}")
    if arguments.netlist:
        netlist = Path(arguments.netlist)
        if not netlist.is_file():
            fail(f"netlist {netlist} not found")
        cells = build / "cells_icarus.v"
        result = subprocess.run([sys.executable, str(ROOT / "checks" / "cell_models.py"),
                                 "--simulator", "icarus", "--out", str(cells)])
        if result.returncode != 0:
            fail("no cell models")
        design = [netlist, cells] + macros
        print(f"check-reset-x: netlist {netlist}")
    else:
        package = rtl / "beq_pkg.sv"
        modules = sorted(path for path in rtl.glob("*.sv") if path != package)
        if not package.is_file() or not (rtl / "trenchet_beq.sv").is_file():
            fail(f"beq_pkg.sv or trenchet_beq.sv missing in {rtl}")
        gates = sorted((FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell").glob("asap7sc7p5t_SEQ_RVT_*.v"))
        if not gates:
            fail("ASAP7 sequential cell models not found under $FLOW_HOME")
        design = [package] + modules + macros + gates
        print(f"check-reset-x: RTL in {rtl}, {len(modules) + 1} files")

    # Compile
    image = build / "reset_x.vvp"
    command = ["iverilog", "-g2012", "-s", "reset_x_tb", "-o", str(image),
               str(ROOT / "checks" / "reset_x_tb.sv")] + [str(path) for path in design]
    print("check-reset-x: compiling with Icarus")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        fail(f"Icarus did not run: {error}")
    (build / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines()
                  if "error" in line.lower() or ("sorry" in line and "ifnone" not in line and "constant selects" not in line)]
        print("\n".join(errors[:20]))
        fail(f"Icarus could not build the design, see {build / 'compile.log'}")

    # Simulate
    print("check-reset-x: simulating each reset at its minimum length", flush=True)
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=1800)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        fail(f"the simulation did not finish: {error}")
    (build / "run.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("reset-x:"):
            print(line)
    if result.returncode != 0:
        fail(f"simulation stopped with code {result.returncode}")
    reasons = [line.split("FAIL", 1)[1].strip() for line in lines if line.startswith("reset-x: FAIL")]
    if reasons or not any(line == "reset-x: PASS" for line in lines):
        fail("; ".join(reversed(reasons)) or "the testbench gave no verdict")
    print(f"check-reset-x: PASS no control output unknown after 4 resets, run time {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
