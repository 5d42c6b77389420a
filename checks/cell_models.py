#!/usr/bin/env python3
# ASAP7 cell models for gate-level runs

import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
VT_SUFFIXES = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+)(.*?)^\s*(endmodule|endprimitive)\b", re.M | re.S)


def fail(message):
    print(f"cell-models: FAIL {message}")
    sys.exit(1)


def write_icarus(path):
    # Copy each RVT module once per Vt, and each UDP once, since the kit's files repeat them.
    sources = sorted((PLATFORM / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
    sources.append(PLATFORM / "verilog" / "stdcell" / "empty.v")
    if len(sources) < 6 or not all(source.is_file() for source in sources):
        fail(f"ASAP7 cell Verilog missing under {PLATFORM / 'verilog' / 'stdcell'}")
    primitives = {}
    modules = {}
    for source in sources:
        for match in BLOCK.finditer(source.read_text()):
            kind, name = match.group(1), match.group(2)
            text = match.group(0).strip()
            if kind == "primitive":
                primitives.setdefault(name, text)
            elif name.endswith("_ASAP7_75t_R"):
                # Delay flop and latch outputs by 10 ps, or data behind a zero-delay clock tree races the edge.
                if SEQUENTIAL.match(name):
                    text = re.sub(r"\bbuf \((QN?),", r"buf #0.01 (\1,", text)
                modules.setdefault(name, text)
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for name, text in modules.items():
            stem = name[: -len("R")]
            for suffix in VT_SUFFIXES.values():
                out.write(text.replace(name, stem + suffix, 1) + "\n\n")
    print(f"cell-models: {len(modules)} cells in {len(VT_SUFFIXES)} Vt flavours, "
          f"{len(primitives)} primitives -> {path}")


def liberty_files(corner):
    folder = PLATFORM / "lib" / "NLDM"
    files = []
    for group in LIBERTY_GROUPS:
        for vt in VT_SUFFIXES:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {vt} {corner} Liberty under {folder}")
            files.append(found[-1])
    return files


def clock_gate_models(names):
    text = []
    for name in sorted(names):
        text.append(f"""module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
""")
    return "\n".join(text)


def physical_models():
    # Taps, fill and decap have no Liberty function but appear in netlists written from a database
    text = (PLATFORM / "verilog" / "stdcell" / "empty.v").read_text()
    names = re.findall(r"^module (\w+)_R;", text, re.M)
    return "".join(f"module {name}_{suffix};\nendmodule\n" for name in names for suffix in VT_SUFFIXES.values())


def write_verilator(path, corner):
    # Read every Vt's Liberty into Yosys and keep what it can model.
    # Yosys leaves out the ICG cells (latch without a function), so they are written here.
    work = Path(path).parent / "liberty"
    work.mkdir(parents=True, exist_ok=True)
    commands = []
    gate_names = set()
    for library in liberty_files(corner):
        plain = work / library.name.replace(".gz", "")
        if library.suffix == ".gz":
            plain.write_bytes(gzip.decompress(library.read_bytes()))
        else:
            plain.write_bytes(library.read_bytes())
        gate_names.update(re.findall(r"cell\s*\(\s*\"?(ICG\w+)\"?\s*\)", plain.read_text()))
        commands.append(f"read_liberty -ignore_miss_func {plain}")
    modeled = Path(path).with_suffix(".yosys.v")
    commands.append(f"write_verilog -noattr {modeled}")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        fail("yosys could not read the Liberty files:\n" + result.stdout + result.stderr)
    text = modeled.read_text()
    for name in gate_names:
        text = re.sub(rf"^module {name}\(.*?^endmodule\n", "", text, flags=re.M | re.S)
    with open(path, "w") as out:
        out.write(text)
        out.write("\n")
        out.write(clock_gate_models(gate_names))
        out.write(physical_models())
    count = len(re.findall(r"^module ", text, re.M))
    print(f"cell-models: {count} cells from {corner} Liberty and {len(gate_names)} clock gates -> {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", choices=["icarus", "verilator"], required=True)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    if arguments.simulator == "icarus":
        write_icarus(arguments.out)
    else:
        write_verilator(arguments.out, arguments.corner)


if __name__ == "__main__":
    main()
