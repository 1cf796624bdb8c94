#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py
# Small GDS cases for the strict antenna check
# ----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

TOP_CELL = "antenna_case"

output = sys.argv[1] if len(sys.argv) > 1 else "build/antenna/cases"
deck = sys.argv[2] if len(sys.argv) > 2 else os.path.join(
    os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
os.makedirs(output, exist_ok=True)

# ============================================================================
# Layers of the kit deck
# ============================================================================
# The numbers are taken from the deck's own layer definitions, so the cases
# draw exactly what the deck reads.
with open(deck) as handle:
    found = re.findall(r"^(\w+) = get_polygons\((\d+), (\d+)\)", handle.read(), re.M)
layers = {name: (int(layer), int(datatype)) for name, layer, datatype in found}

needed = ["activ_drw", "gatpoly_drw", "cont_drw", "psd_drw", "nwell_drw", "metal1_drw",
          "via1_drw", "metal2_drw", "via2_drw", "metal3_drw"]
missing = [name for name in needed if name not in layers]
if missing:
    sys.exit(f"no layer {' '.join(missing)} in {deck}")
for name in needed:
    print(f"{name:<12} {layers[name][0]}/{layers[name][1]}")

ACTIV = layers["activ_drw"]
GATPOLY = layers["gatpoly_drw"]
CONT = layers["cont_drw"]
PSD = layers["psd_drw"]
NWELL = layers["nwell_drw"]
METAL = {1: layers["metal1_drw"], 2: layers["metal2_drw"], 3: layers["metal3_drw"]}
VIA = {1: layers["via1_drw"], 2: layers["via2_drw"]}

CONTACT = 0.16
VIA_SIZE = 0.19


# ============================================================================
# Drawing
# ============================================================================
def new_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    return layout, layout.create_cell(TOP_CELL)


def draw(layout, cell, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def square(layout, cell, layer, x, y, size):
    draw(layout, cell, layer, x - size / 2, y - size / 2, x + size / 2, y + size / 2)


def write(layout, name):
    path = os.path.join(output, name + ".gds")
    layout.write(path)
    print(f"wrote {path}")
    return path


# Gate of 1 x 1 um at the origin, with field poly up to a contact at
# (1.0, 2.5) and a Metal1 wire from there to x = 6.
def gate(layout, cell, poly_length=3.0):
    draw(layout, cell, ACTIV, 0.0, 0.0, 2.0, 1.0)
    draw(layout, cell, GATPOLY, 0.5, -0.5, 1.5, poly_length)
    square(layout, cell, CONT, 1.0, 2.5, CONTACT)
    draw(layout, cell, METAL[1], 0.7, 2.2, 6.0, 2.8)


# Via stack at (x, y) from Metal1 up to Metal(top), with landing pads
def stack(layout, cell, x, y, top):
    for level in range(1, top):
        square(layout, cell, VIA[level], x, y, VIA_SIZE)
        if level > 1:
            square(layout, cell, METAL[level], x, y, 0.6)


def plate(layout, cell, level, size):
    stack(layout, cell, 5.5, 2.5, level)
    draw(layout, cell, METAL[level], 5.0, 0.0, 5.0 + size, size)


# Diffusion of side x side um at x = -6 with its own contact and Metal1 pad.
# p-type diffusion has pSD and sits in an NWell.
def diode(layout, cell, side, kind="n"):
    left, bottom = -6.0, 2.5 - side / 2
    draw(layout, cell, ACTIV, left, bottom, left + side, bottom + side)
    if kind == "p":
        draw(layout, cell, PSD, left - 0.3, bottom - 0.3, left + side + 0.3, bottom + side + 0.3)
        draw(layout, cell, NWELL, left - 1.0, bottom - 1.0, left + side + 1.0, bottom + side + 1.0)
    square(layout, cell, CONT, left + side / 2, 2.5, CONTACT)
    draw(layout, cell, METAL[1], left + side / 2 - 0.3, 2.2, left + side / 2 + 0.3, 2.8)
    return left + side / 2


# Strap from the diode to the gate's wire on one level. Below the strap level
# the diode has a via stack of its own, apart from the gate's net.
def strap(layout, cell, x, level):
    if level == 1:
        draw(layout, cell, METAL[1], x - 0.3, 2.2, 1.0, 2.8)
        return
    stack(layout, cell, x, 2.5, level)
    stack(layout, cell, 3.0, 2.5, level)
    draw(layout, cell, METAL[level], x - 0.3, 2.2, 3.3, 2.8)


# ============================================================================
# Cases
# ============================================================================
# Plate on Metal2, 20 x 20 um over a 1 um2 gate, ratio about 400
layout, top = new_layout()
gate(layout, top)
plate(layout, top, 2, 20.0)
write(layout, "plate_m2")

# The same plate with a diode joined on one level. The 0.38 um diode
# (0.144 um2) is under the 0.16 um2 that the deck counts as protection.
for name, side, kind, level in [
        ("plate_m2_ndiode_m1", 1.0, "n", 1),
        ("plate_m2_pdiode_m1", 1.0, "p", 1),
        ("plate_m2_ndiode_m2", 1.0, "n", 2),
        ("plate_m2_ndiode_m3", 1.0, "n", 3),
        ("plate_m2_small_ndiode_m1", 0.38, "n", 1)]:
    layout, top = new_layout()
    gate(layout, top)
    plate(layout, top, 2, 20.0)
    strap(layout, top, diode(layout, top, side, kind), level)
    write(layout, name)

# Plate on Metal2, 10 x 10 um, ratio about 103
layout, top = new_layout()
gate(layout, top)
plate(layout, top, 2, 10.0)
write(layout, "plate_m2_under")

# Plate on Metal3 with the diode joined through Metal2
layout, top = new_layout()
gate(layout, top)
plate(layout, top, 3, 20.0)
strap(layout, top, diode(layout, top, 1.0), 2)
write(layout, "plate_m3_ndiode_m2")

# Field poly of 1 x 250 um on a 1 um2 gate and no plate, for Ant.a
layout, top = new_layout()
gate(layout, top, poly_length=250.0)
write(layout, "long_poly")

# Failing gate and plate in a child cell, placed twice. The gate lies at
# (99, 50.5) in the turned placement and at (200.5, 0) in the other.
layout, top = new_layout()
child = layout.create_cell("antenna_plate")
gate(layout, child)
plate(layout, child, 2, 20.0)
top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(db.DTrans.R90, 100.0, 50.0)))
top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(200.0, 0.0)))
write(layout, "plate_m2_instances")

# ============================================================================
# Broken inputs
# ============================================================================
with open(os.path.join(output, "plate_m2.gds"), "rb") as handle:
    data = handle.read()
truncated = os.path.join(output, "truncated.gds")
with open(truncated, "wb") as handle:
    handle.write(data[:len(data) // 2])
print(f"wrote {truncated}")

# Report databases for the report script alone
database = rdb.ReportDatabase("antenna")
database.top_cell_name = TOP_CELL
category = database.create_category("Ant.z")
cell = database.create_cell(TOP_CELL)
database.create_item(cell.rdb_id(), category.rdb_id()).add_value(db.DPolygon(db.DBox(0, 0, 1, 1)))
path = os.path.join(output, "unknown_category.lyrdb")
database.save(path)
print(f"wrote {path}")

with open(path) as handle:
    text = handle.read()
path = os.path.join(output, "truncated.lyrdb")
with open(path, "w") as handle:
    handle.write(text[:len(text) // 2])
print(f"wrote {path}")
