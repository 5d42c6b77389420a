#!/usr/bin/env python3
# SLVT share of standard cells

import argparse
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 25.0
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

LIST_MASTERS = """
read_db {database}
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {{
  dict incr counts [[$inst getMaster] getName]
}}
dict for {{name count}} $counts {{
  puts "MASTER $name $count"
}}
"""


def fail(message):
    print(f"check-vt-mix: FAIL {message}")
    sys.exit(1)


def masters_from_netlist(path):
    # Read one flat module statement by statement, and stop at anything that is not a declaration or an instance
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", path.read_text(), flags=re.S)
    instance = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\(.*\)$", re.S)
    counts = Counter()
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
        elif keyword in ("input", "output", "inout", "wire", "assign"):
            continue
        elif instance.match(statement):
            counts[instance.match(statement).group(1)] += 1
        else:
            fail(f"cannot read this statement in {path}: {statement[:120]}")
    if modules != 1:
        fail(f"{path} holds {modules} modules, expected one flat module")
    return counts


def masters_from_database(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(LIST_MASTERS.format(database=path))
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=600)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        fail(f"openroad did not run: {error}")
    finally:
        Path(script.name).unlink()
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"openroad could not read {path}")
    counts = Counter()
    for line in result.stdout.splitlines():
        if line.startswith("MASTER "):
            _, name, count = line.split()
            counts[name] = int(count)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="?", default="", help=".odb database or gate-level netlist")
    name = parser.parse_args().design
    if not name:
        fail("no design given")
    design = Path(name)
    if not design.is_file():
        fail(f"{design} not found")

    # Count instances by master
    print(f"check-vt-mix: reading {design}")
    if design.suffix == ".odb":
        masters = masters_from_database(design)
    else:
        masters = masters_from_netlist(design)

    # Sort standard cells by Vt
    by_vt = Counter()
    physical = 0
    other = Counter()
    for name, count in masters.items():
        match = CELL.match(name)
        if match and PHYSICAL.match(name):
            physical += count
        elif match:
            by_vt[VT_NAMES[match.group(1)]] += count
        else:
            other[name] += count
    cells = sum(by_vt.values())
    if cells == 0:
        fail(f"no ASAP7 standard cells in {design}")

    # Report
    print(f"check-vt-mix: {'Vt':6} {'cells':>8} {'share':>7}")
    for vt in VT_NAMES.values():
        print(f"check-vt-mix: {vt:6} {by_vt[vt]:8d} {100.0 * by_vt[vt] / cells:6.2f}%")
    print(f"check-vt-mix: {'total':6} {cells:8d}")
    print(f"check-vt-mix: not counted: {physical} tap, fill and decap cells, "
          f"{sum(other.values())} other instances ({', '.join(sorted(other)) or 'none'})")
    share = 100.0 * by_vt["SLVT"] / cells
    if share > SLVT_LIMIT_PCT:
        fail(f"SLVT {share:.2f}% of standard cells, limit {SLVT_LIMIT_PCT:.0f}%")
    print(f"check-vt-mix: PASS SLVT {share:.2f}% of standard cells, limit {SLVT_LIMIT_PCT:.0f}%")


if __name__ == "__main__":
    main()
