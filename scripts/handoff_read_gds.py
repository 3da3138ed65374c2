import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--sram", required=True)
parser.add_argument("--sram-gds", required=True)
args = parser.parse_args()

gds = os.path.join(args.dir, "keady_dmc.gds")
faults = []


def shapes(layout, cell):
    return sum(1 for index in layout.layer_indexes() for _ in cell.begin_shapes_rec(index))


def empty_cells(layout):
    return {cell.name for cell in layout.each_cell() if cell.bbox().empty()}


if not os.path.exists(gds) or os.path.getsize(gds) == 0:
    print("FAIL: keady_dmc.gds is missing or empty")
    sys.exit(1)
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print(f"FAIL: keady_dmc.gds does not read: {error}")
    sys.exit(1)

# outline against the abstract
tops = [cell.name for cell in layout.top_cells()]
if tops != ["keady_dmc"]:
    print(f"FAIL: keady_dmc.gds has the top cells {tops} instead of keady_dmc alone")
    sys.exit(1)
top = layout.top_cell()
box = top.dbbox()
size = None
lef = os.path.join(args.dir, "keady_dmc.lef")
if os.path.exists(lef):
    with open(lef) as handle:
        match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", handle.read(), re.M)
    if match:
        size = (float(match[1]), float(match[2]))
if size is None:
    faults.append("keady_dmc.lef gives no size to compare the layout with")
elif abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - size[0]) > 1e-3 or abs(box.height() - size[1]) > 1e-3:
    faults.append(f"the layout spans {box}, and the abstract is {size[0]} x {size[1]} um")

# Every cell must carry its layout. A cell that is only referenced reads as a ghost, and the kit's own SRAM
# layout holds a few empty placeholder cells, which are the only empty cells allowed here.
ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
if ghosts:
    faults.append(f"{len(ghosts)} cells are referenced without a layout, {ghosts[0]} first")
kit = db.Layout()
kit.read(args.sram_gds)
empty = sorted(empty_cells(layout) - empty_cells(kit))
if empty:
    faults.append(f"{len(empty)} cells are empty, {empty[0]} first")

# srams
sram_shapes = 0
kit_shapes = 0
copies = 0
sram = layout.cell(args.sram)
if sram is None:
    faults.append(f"keady_dmc.gds has no cell {args.sram}")
else:
    sram_shapes = shapes(layout, sram)
    kit_shapes = shapes(kit, kit.cell(args.sram))
    if sram_shapes != kit_shapes:
        faults.append(f"{args.sram} has {sram_shapes} shapes, and the kit's layout has {kit_shapes}")
    copies = sum(1 for instance in top.each_inst() if instance.cell_index == sram.cell_index())
netlist = os.path.join(args.dir, "keady_dmc.v")
expected = None
if os.path.exists(netlist):
    with open(netlist) as handle:
        expected = len(re.findall(rf"^\s*{args.sram}\s", handle.read(), re.M))
if expected is None or copies != expected:
    faults.append(f"the layout places {copies} {args.sram}, and keady_dmc.v has {expected}")

print(f"gds     {'keady_dmc.gds':25s} {os.path.getsize(gds) / 1e6:5.2f} MB  {box.width():.2f} x {box.height():.2f} um, "
      f"{layout.cells()} cells, {copies} {args.sram} of {sram_shapes} shapes (kit {kit_shapes})")
for fault in faults:
    print(f"FAIL: {fault}")
if faults:
    print(f"handoff_read_gds: {len(faults)} faults")
    sys.exit(1)
print("handoff_read_gds: pass")
