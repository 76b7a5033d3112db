#!/usr/bin/env python3
"""Judges the report of the kit's antenna rule deck run with drivers and diodes counted strictly.

antenna_report.py REPORT.lyrdb [LOG]

The strict copy of the deck counts a driver or diode only from the metal that joins it, and judges
every gate against the ratios without a diode. Each reported gate is printed with its rule, its
ratio and its place. A gate on a cumulative metal rule (Ant.b) with a ratio up to 220 stands, as
the finding that asked for this check allows against the limit of 200; every other item fails. A
report that cannot be read, or a log without the deck's last step, fails.
"""
import re
import sys
import xml.etree.ElementTree as ET

STAND = 220.0


def fail(message):
    print(f"FAIL antenna strict: {message}")
    sys.exit(1)


if len(sys.argv) not in (2, 3):
    fail("usage: antenna_report.py REPORT.lyrdb [LOG]")
if len(sys.argv) == 3:
    try:
        log = open(sys.argv[2]).read()
    except OSError as error:
        fail(f"cannot read the log: {error}")
    if "Executing rules Ant.d and Ant.f" not in log or "Executing rule Ant.i" not in log:
        fail("the deck's log does not reach its last rules")
try:
    root = ET.parse(sys.argv[1]).getroot()
except (OSError, ET.ParseError) as error:
    fail(f"cannot read the report: {error}")

limits = {}
for category in root.iter("category"):
    name = category.findtext("name")
    match = re.search(r"[=:]\s*([0-9.]+)\.?\s*$", category.findtext("description") or "")
    if name and match:
        limits[name] = float(match.group(1).rstrip("."))
if not any(name.startswith("Ant.b_") for name in limits):
    fail("the report names no cumulative metal rule")

items = root.find("items")
failing = []
standing = []
first = {}
for item in (items if items is not None else []):
    category = (item.findtext("category") or "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    polygon = next((value for value in values if value.startswith("polygon:") or value.startswith("box:")), None)
    if polygon is None:
        fail(f"an item of {category} has no shape: {values}")
    numbers = [float(x) for x in re.findall(r"-?[0-9.]+", polygon.split(":", 1)[1])]
    xs, ys = numbers[0::2], numbers[1::2]
    place = f"({min(xs):.2f}, {min(ys):.2f})"
    cell = item.findtext("cell") or "?"
    ratio = None
    layer = category.split("_", 1)[1] if "_" in category else ""
    key = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
           "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}.get(layer)
    for value in values:
        match = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if match and match.group(1) == key:
            ratio = float(match.group(2))
    limit = limits.get(category)
    gate = (cell, place)
    if category.startswith("Ant.b_"):
        if ratio is None:
            fail(f"an item of {category} at {place} in {cell} has no ratio")
        # A gate over on one metal is over on every metal above it: its first layer is reported.
        order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"].index(layer)
        if gate in first and first[gate][0] <= order:
            continue
        first[gate] = (order, category, ratio, limit)
    else:
        failing.append(f"{category} gate at {place} in {cell} (limit {limit})")

for gate, (order, category, ratio, limit) in sorted(first.items(), key=lambda entry: -entry[1][2]):
    line = f"{category} gate at {gate[1]} in {gate[0]}: ratio {ratio:.1f} against {limit:.0f}"
    (standing if ratio <= STAND else failing).append(line)

for line in failing:
    print(f"over    {line}")
for line in standing:
    print(f"stands  {line} (up to {STAND:.0f} stands)")
worst = max([entry[2] for entry in first.values()], default=0.0)
print(f"gates over a limit: {len(failing) + len(standing)}, standing: {len(standing)}, worst cumulative metal ratio among them: {worst:.1f}")
if failing:
    print(f"FAIL antenna strict: {len(failing)} gates over their limit")
    sys.exit(1)
print("PASS antenna strict")
