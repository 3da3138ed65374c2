"""Reads the stricter antenna deck's report (scripts/antenna_check.sh) and judges it.

usage: antenna_report.py REPORT.lyrdb GDS TOPCELL [DEF]

Every rule of the deck must stand in the report, and every value of every item must be read; anything else
fails. Each gate over a limit is printed with the instance that holds it (named from the DEF, when given),
its cumulative ratio, the layer where that ratio first passes the limit, and the limit. The gates of one
net share their ratios, so the gates are also counted by instance and ratio. Exit 1 on any item.
"""
import collections
import re
import sys
import xml.etree.ElementTree as ET

import klayout.db as kdb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.{r}_{m}" for r in "be" for m in METALS]
         + [f"Ant.{r}_{v}" for r in "df" for v in VIAS])
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
        "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def fail(message):
    print(f"antenna-check: FAIL: {message}")
    sys.exit(1)


def read_report(path):
    root = ET.parse(path).getroot()
    limits = {}
    for category in root.find("categories").findall("category"):
        name = category.findtext("name").strip("'")
        found = re.search(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?\s*$", category.findtext("description") or "")
        limits[name] = float(found.group(1)) if found else None
    missing = [rule for rule in RULES if rule not in limits]
    if missing:
        fail(f"the report lacks the rules {', '.join(missing)}")
    items = []
    for item in root.find("items") or []:
        rule = item.findtext("category").strip("'")
        polygon, values = None, {}
        for value in item.find("values"):
            text = value.text or ""
            shape = re.fullmatch(r"polygon: \((.*)\)", text)
            number = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if shape:
                points = [tuple(map(float, p.split(","))) for p in shape.group(1).split(";")]
                polygon = points
            elif number:
                values[number.group(1)] = float(number.group(2))
            else:
                fail(f"an item of {rule} holds a value that is not read: {text[:80]}")
        if polygon is None:
            fail(f"an item of {rule} has no polygon")
        items.append((rule, polygon, values))
    return limits, items


def read_def(path):
    places = collections.defaultdict(list)
    units = 1000
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    name, master, x, y = found.groups()
                    places[master].append((int(x) / units, int(y) / units, name))
    return places


# The GDS and DEF origins of a cell differ by up to a few tenths of a micron, so a DEF component is taken as
# the GDS instance of the same cell whose origin lies within 1 um.
def def_name(places, cell, x, y):
    best = None
    for place_x, place_y, name in places.get(cell, []):
        distance = abs(place_x - x) + abs(place_y - y)
        if distance < 1.0 and (best is None or distance < best[0]):
            best = (distance, name)
    return best[1] if best else None


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: antenna_report.py REPORT.lyrdb GDS TOPCELL [DEF]")
    limits, items = read_report(sys.argv[1])
    layout = kdb.Layout()
    layout.read(sys.argv[2])
    top = layout.cell(sys.argv[3])
    if top is None:
        fail(f"no cell {sys.argv[3]} in {sys.argv[2]}")
    names = read_def(sys.argv[4]) if len(sys.argv) == 5 else {}
    dbu = layout.dbu

    gates = collections.OrderedDict()
    for rule, polygon, values in items:
        xs = [p[0] for p in polygon]
        ys = [p[1] for p in polygon]
        box = kdb.DBox(min(xs), min(ys), max(xs), max(ys))
        # via cells lie over the gates too, so a cell that the DEF names, then any other cell, is preferred
        owner, rank = "top level", 3
        for inst in top.each_overlapping_inst(box.to_itype(dbu)):
            cell = inst.cell.name
            corner = inst.dbbox()
            name = def_name(names, cell, corner.left, corner.bottom)
            this = 0 if name else 2 if cell.upper().startswith("VIA") else 1
            if this < rank:
                owner = f"{name} ({cell})" if name else f"{cell} at ({corner.left:.2f}, {corner.bottom:.2f})"
                rank = this
        key = (owner, box.left, box.bottom)
        layer = rule.split("_", 1)[1] if "_" in rule else ""
        ratio = values.get(SUMS.get(layer, ""), None)
        entry = gates.setdefault(key, {"rules": [], "ratio": 0.0, "first": None, "box": box, "values": values})
        entry["rules"].append(rule)
        if ratio is not None:
            if entry["first"] is None:
                entry["first"] = (layer, ratio, limits[rule])
            entry["ratio"] = max(entry["ratio"], ratio)

    for (owner, _, _), entry in gates.items():
        first = entry["first"]
        box = entry["box"]
        if first:
            layer, ratio, limit = first
            text = f"{ratio:.0f} on {layer}, rising to {entry['ratio']:.0f}, against {limit:.0f}"
        else:
            text = "no ratio given"
        print(f"antenna-check: gate of {owner} at ({box.left:.2f}, {box.bottom:.2f}): {text} "
              f"({', '.join(entry['rules'])})")
    nets = collections.Counter((owner, round(entry["ratio"], 3)) for (owner, _, _), entry in gates.items())
    if gates:
        print(f"antenna-check: FAIL: {len(gates)} gates over a limit, in {len(nets)} groups of one instance and ratio")
        sys.exit(1)
    print(f"antenna-check: PASS: {len(RULES)} rules read, no gate over a limit")


if __name__ == "__main__":
    main()
