#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_report.py
# Verdict of the strict antenna deck from its report database
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

# ============================================================================
# Rules of the kit deck
# ============================================================================
# Ratio rules name the property that holds the cumulative ratio of their
# level and the one that holds the level's own share. Ant.e and Ant.f must
# stay empty, because the strict deck holds the diode flag at 0.
METALS = [("Metal1", "m1_ratio", "m1_ratio"),
          ("Metal2", "sum_m1_m2", "m2_ratio"),
          ("Metal3", "sum_m1_m3", "m3_ratio"),
          ("Metal4", "sum_m1_m4", "m4_ratio"),
          ("Metal5", "sum_m1_m5", "m5_ratio"),
          ("TopMetal1", "sum_m1_tm1", "tm1_ratio"),
          ("TopMetal2", "sum_m1_tm2", "tm2_ratio")]
VIAS = [("Via1", "sum_v1", "v1_ratio"),
        ("Via2", "sum_v1_v2", "v2_ratio"),
        ("Via3", "sum_v1_v3", "v3_ratio"),
        ("Via4", "sum_v1_v4", "v4_ratio"),
        ("TopVia1", "sum_v1_tv1", "tv1_ratio"),
        ("TopVia2", "sum_v1_tv2", "tv2_ratio")]

RATIO_RULES = {}
for level, cumulative, own in METALS:
    RATIO_RULES[f"Ant.b_{level}"] = (cumulative, own)
    RATIO_RULES[f"Ant.e_{level}"] = (cumulative, own)
for level, cumulative, own in VIAS:
    RATIO_RULES[f"Ant.d_{level}"] = (cumulative, own)
    RATIO_RULES[f"Ant.f_{level}"] = (cumulative, own)
OTHER_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
KNOWN = OTHER_RULES[:2] + list(RATIO_RULES) + OTHER_RULES[2:]

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("top_cell")
parser.add_argument("report")
parser.add_argument("--boxes", help="violation boxes for antenna_names.tcl")
parser.add_argument("--show", type=int, default=40, help="violation lines printed")
arguments = parser.parse_args()

lines = []
shown = 0


# A crash must not pass for exit 1, which means violations
def crash(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    print("ANTENNA STRICT FAIL")
    sys.exit(2)


sys.excepthook = crash


def say(text, listing=False):
    global shown
    lines.append(text)
    if listing:
        shown += 1
        if shown > arguments.show:
            return
    print(text, flush=True)


def count(label, value):
    say(f"{label:<44}{value}")


def finish(passed, reason=""):
    if shown > arguments.show:
        print(f"  ({shown - arguments.show} more lines in {arguments.report})")
    if reason:
        say(reason)
    verdict = "ANTENNA STRICT PASS" if passed else "ANTENNA STRICT FAIL"
    say(verdict)
    try:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"cannot write {arguments.report} ({error.strerror})")
        print("ANTENNA STRICT FAIL")
        sys.exit(2)
    sys.exit(0 if passed else 1 if not reason else 2)


def broken(reason):
    finish(False, reason)


def micron(value):
    return f"{value:.3f}"


def box_text(box):
    return f"({micron(box.left)}, {micron(box.bottom)}) to ({micron(box.right)}, {micron(box.top)})"


# ============================================================================
# Report database
# ============================================================================
count("report database", arguments.database)
count("top cell", arguments.top_cell)

database = rdb.ReportDatabase("antenna")
try:
    database.load(arguments.database)
except RuntimeError as error:
    broken(f"cannot read {arguments.database}: {error}")

if database.top_cell_name != arguments.top_cell:
    broken(f"report database is for cell '{database.top_cell_name}', not {arguments.top_cell}")

categories = {}
limits = {}
for category in database.each_category():
    name = category.name()
    categories[category.rdb_id()] = name
    if name not in KNOWN:
        broken(f"unknown category {name} in {arguments.database}")
    if list(category.each_sub_category()):
        broken(f"category {name} has sub-categories")
    match = re.search(r"[=:] *([0-9]+(\.[0-9]+)?)\.?$", category.description)
    if match:
        limits[name] = float(match.group(1))
    elif name not in ("Ant.h", "Ant.i"):
        broken(f"no limit in the description of {name}: {category.description}")

missing = [name for name in KNOWN if name not in categories.values()]
if missing:
    broken(f"rules missing from the report database: {' '.join(missing)}")
count("rules in the report database", len(categories))


# ============================================================================
# Placement of report cells
# ============================================================================
# Deep mode writes items of a repeated cell once, in that cell, with one
# example reference up to its parent. The chain of first references gives
# the position of that one placement in the top cell.
def to_top(cell_id):
    trans = db.DCplxTrans()
    for _ in range(64):
        cell = database.cell_by_id(cell_id)
        if cell is None:
            broken(f"item refers to unknown cell {cell_id}")
        if cell.name() == arguments.top_cell:
            return trans
        references = list(cell.each_reference())
        if not references:
            broken(f"cell {cell.name()} has no reference up to {arguments.top_cell}")
        trans = references[0].trans * trans
        cell_id = references[0].parent_cell_id
    broken(f"cell references of item cell {cell_id} do not reach {arguments.top_cell}")


# ============================================================================
# Items
# ============================================================================
Violation = collections.namedtuple("Violation", "rule cell local_box top_box ratio own")
violations = []
for item in database.each_item():
    rule = categories.get(item.category_id())
    if rule is None:
        broken(f"item in unknown category id {item.category_id()}")

    shapes = []
    values = {}
    for value in item.each_value():
        if value.tag_id:
            if not value.is_float():
                broken(f"{rule} item carries a non-numeric {database.tag_name(value.tag_id)}")
            values[database.tag_name(value.tag_id)] = value.float()
        elif value.is_polygon():
            shapes.append(value.polygon().bbox())
        elif value.is_box():
            shapes.append(value.box())
        elif value.is_edge_pair():
            shapes.append(value.edge_pair().bbox())
        elif value.is_edge():
            shapes.append(value.edge().bbox())
        else:
            broken(f"{rule} item with a value that is not a shape: {value.to_s()}")
    if len(shapes) != 1:
        broken(f"{rule} item with {len(shapes)} shapes")

    ratio = own = None
    if rule in RATIO_RULES:
        cumulative, level = RATIO_RULES[rule]
        if cumulative not in values or level not in values:
            broken(f"{rule} item without {cumulative} or {level}")
        if values.get("has_diode") != 0:
            broken(f"{rule} item with has_diode {values.get('has_diode')}, so the deck is not the strict one")
        ratio, own = values[cumulative], values[level]
        if ratio < limits[rule]:
            broken(f"{rule} item with {cumulative} {ratio} under the limit {limits[rule]}")

    cell = database.cell_by_id(item.cell_id()).name()
    top_box = to_top(item.cell_id()) * shapes[0]
    violations.append(Violation(rule, cell, shapes[0], top_box, ratio, own))

# ============================================================================
# Counts
# ============================================================================
per_rule = collections.Counter(violation.rule for violation in violations)
say("")
say(f"{'rule':<18}{'limit':>10}{'items':>8}{'worst ratio':>14}")
for rule in KNOWN:
    ratios = [violation.ratio for violation in violations if violation.rule == rule]
    worst = "-" if not ratios or ratios[0] is None else f"{max(ratios):.2f}"
    limit = f"{limits[rule]:g}" if rule in limits else "-"
    say(f"{rule:<18}{limit:>10}{per_rule[rule]:>8}{worst:>14}")
say("")

gates = {(violation.cell, violation.local_box) for violation in violations if violation.ratio is not None}
count("violations", len(violations))
count("gate shapes with a ratio violation", len(gates))
if any(violation.cell != arguments.top_cell for violation in violations):
    say("Items of a placed cell are listed once, at one placement of that cell.")

# ============================================================================
# Violations
# ============================================================================
# Ratio rules first, worst first within a rule. Ratios are the cumulative
# ratio of the failing level and the share of that level alone. Ratio rules
# mark the gate, Ant.a and Ant.c the poly or contacts of the net, and Ant.g
# to Ant.i the diode.
order = {rule: index for index, rule in enumerate(KNOWN)}
violations.sort(key=lambda violation: (order[violation.rule], -(violation.ratio or 0),
                                       violation.top_box.left, violation.top_box.bottom))
boxes = []
for number, violation in enumerate(violations, 1):
    figures = "shape"
    if violation.ratio is not None:
        figures = f"ratio {violation.ratio:9.2f}  level {violation.own:9.2f}  gate"
    where = "" if violation.cell == arguments.top_cell else f"  in {violation.cell}"
    say(f"  {number:5d}  {violation.rule:<17}{figures} {box_text(violation.top_box)}{where}", True)
    corners = []
    for box in (violation.local_box, violation.top_box):
        corners += [micron(box.left), micron(box.bottom), micron(box.right), micron(box.top)]
    boxes.append(f"{number} {violation.rule} {violation.cell} {' '.join(corners)}")

if arguments.boxes:
    try:
        with open(arguments.boxes, "w") as handle:
            handle.write("".join(line + "\n" for line in boxes))
    except OSError as error:
        broken(f"cannot write {arguments.boxes} ({error.strerror})")

finish(not violations)
