import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--sram", required=True)
args = parser.parse_args()

views = os.path.abspath(args.views)
names = sorted(name for name in os.listdir(views) if os.path.isfile(os.path.join(views, name)))
if "keady_dmc.gds" not in names:
    print(f"handoff_bad: {views} holds no hand-off views")
    sys.exit(1)
os.makedirs(args.out)


def truncate(name):
    with open(os.path.join(views, name), "rb") as handle:
        text = handle.read()
    with open(os.path.join(args.out, name), "wb") as handle:
        handle.write(text[: len(text) // 2])


# one fault in each of four views, and links to the others
truncate("keady_dmc_func_fast.lib")
truncate("keady_dmc_typ.spef")

# The SRAM cell keeps its name and placements but loses its layout, as in a GDS that refers to a library
# that was never merged.
layout = db.Layout()
layout.read(os.path.join(views, "keady_dmc.gds"))
sram = layout.cell(args.sram)
sram.prune_subcells()
sram.clear()
layout.write(os.path.join(args.out, "keady_dmc.gds"))

changed = {"keady_dmc_func_fast.lib", "keady_dmc_typ.spef", "keady_dmc.gds", "keady_dmc.pg.v"}
for name in names:
    if name not in changed and name not in ("summary.txt", "failed"):
        os.symlink(os.path.join(views, name), os.path.join(args.out, name))
print(f"handoff_bad: {args.out} has a half keady_dmc_func_fast.lib, a half keady_dmc_typ.spef, "
      f"no keady_dmc.pg.v and an empty {args.sram} in keady_dmc.gds")
