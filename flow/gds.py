#!/usr/bin/env python3
# GDS stream-out

import argparse
import os
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()
start = time.time()
errors = []


def progress(text):
    print(f"gds: {text} ({time.time() - start:.0f} s)", flush=True)


# Read the DEF with every LEF by its absolute path
# A relative LEF path in the technology counts from the DEF's folder, and a LEF that is not found
# drops every via that it defines with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: {args.def_file} has no cell {args.top}")
progress(f"read {args.def_file}")

# Replace the abstracts by the cells' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for path in args.gds:
    layout.read(path)
    progress(f"merged {path}")

# Write the top cell's tree alone
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(args.out, save_options)
progress(f"wrote {args.out}")

# Read the stream back
written = db.Layout()
written.read(args.out)
tops = [cell.name for cell in written.top_cells()]
print(f"gds: top cells {' '.join(tops)}")
if tops != [args.top]:
    errors.append(f"top cells are {tops}, not {args.top} alone")
written_top = written.cell(args.top)

# Check that every cell has a layout
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in written.each_cell():
    if not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        print(f"gds: {cell.name} is empty, which is allowed")
    else:
        errors.append(f"cell {cell.name} has no layout")

# Count the placed cells against the DEF's components
with open(args.def_file) as stream:
    def_text = stream.read()
components = int(re.search(r"^COMPONENTS (\d+) ;", def_text, re.M).group(1))
placed = sum(1 for instance in written_top.each_inst() if not instance.cell.name.startswith("VIA_"))
print(f"gds: {placed} cells placed, DEF has {components}")
if placed != components:
    errors.append(f"{placed} cells in the GDS against {components} components in the DEF")

# Check that every via that the DEF routes with is in the stream
# In a route a via is named after a point, so every other word there is a keyword.
routing = "".join(body for _, body in re.findall(r"^(SPECIALNETS|NETS) \d+ ;(.*?)^END \1", def_text, re.M | re.S))
used = set(re.findall(r"\)\s+(?:MASK\s+\d+\s+)?([^\s()+;*]+)", routing)) - {"NEW", "RECT", "VIRTUAL"}
print(f"gds: DEF routes with {len(used)} vias")
if not used:
    errors.append("DEF routes with no via")
for name in sorted(used):
    cell = written.cell(f"VIA_{name}")
    if cell is None or cell.is_empty() or cell.parent_cells() == 0:
        errors.append(f"via {name} is missing from the GDS")

# Count shapes on every via layer between M1 and M9
with open(args.tech) as stream:
    via_layers = re.findall(r"'(V[1-8]) : (\d+)/(\d+)'", stream.read())
if len(via_layers) != 8:
    errors.append(f"technology maps {len(via_layers)} of the via layers V1 to V8")
for name, number, datatype in via_layers:
    index = written.find_layer(int(number), int(datatype))
    count = 0 if index is None else db.Region(written_top.begin_shapes_rec(index)).count()
    print(f"gds: {name} ({number}/{datatype}) {count} shapes")
    if count == 0:
        errors.append(f"via layer {name} is empty")

# Report
for error in errors:
    print(f"[ERROR] gds: {error}")
if errors:
    os.remove(args.out)
    sys.exit(f"gds: {len(errors)} errors, {args.out} removed")
progress(f"{args.out} checked, {os.path.getsize(args.out) / 1e6:.1f} MB")
