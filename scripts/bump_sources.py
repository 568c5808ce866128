#!/usr/bin/env python3
"""Writes the top's supply bumps as sign-off feed points (signoff/readout_top.bumps.toml)."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUTPUT = ROOT / "signoff" / "readout_top.bumps.toml"

# M9 straps of the top grid (flow/pdn_top.tcl), in um: each rail has one
# every 20 um, VSS first
STRAP_LOW = 1.071
STRAP_HIGH = 265.689
STRAP_PITCH = 20.0
FIRST_STRAP = {"VDD": 20.54, "VSS": 10.54}

# Each rail's bumps stand 40 um apart both ways, VDD and VSS in a
# checkerboard offset by 10 um across and 20 um along the straps. Sign-off
# puts a partition's whole current at the middle of its supply pins, and
# the formatter draws the most current for its area, so one column of each
# rail runs over the M9 strap of that rail nearest the formatter's middle.
# The slices, 92 um wide, then each have two columns of each rail over
# them.
BUMP_PITCH = 40.0
BUMP_ROW = {"VDD": 25.0, "VSS": 5.0}


def floorplan(def_path, lef_path):
    """Die width and the formatter's middle from the top's placed DEF."""
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    placed = re.search(r"- (\S+) formatter \+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", text)
    if not placed:
        raise SystemExit(f"{def_path}: no formatter instance")
    size = re.search(r"MACRO formatter\b.*?SIZE ([\d.]+) BY ([\d.]+)", Path(lef_path).read_text(), re.S)
    if not size:
        raise SystemExit(f"{lef_path}: no size of the formatter")
    middle = float(placed.group(2)) / units + float(size.group(1)) / 2.0
    return die[2] - die[0], middle


def nearest_strap(net, x):
    first = FIRST_STRAP[net]
    return round(first + round((x - first) / STRAP_PITCH) * STRAP_PITCH, 3)


def bump_centres(net, column, die_width):
    x = column % BUMP_PITCH
    while x < FIRST_STRAP[net]:
        x += BUMP_PITCH
    columns = []
    while x < die_width:
        columns.append(round(x, 3))
        x += BUMP_PITCH
    rows = []
    y = BUMP_ROW[net] % BUMP_PITCH
    while y < STRAP_HIGH:
        rows.append(round(y, 3))
        y += BUMP_PITCH
    return [(x, y) for x in columns for y in rows]


# A 16 um pad feeds its rail's strap along 16 um. Sign-off takes each
# point as a square of the strap's width (1.6 um), so points 1.6 um apart
# cover the pad.
PAD = 16.0
STEP = 1.6


def pad_points(x, y):
    count = round(PAD / STEP)
    points = []
    for index in range(count):
        along = y - PAD / 2 + STEP / 2 + index * STEP
        if STRAP_LOW + STEP / 2 <= along <= STRAP_HIGH - STEP / 2:
            points.append((x, round(along, 3)))
    return points


def render(die_width, middle):
    lines = [
        "# Supply bumps of the top as feed points for the static drop, written by",
        "# scripts/bump_sources.py from the top's placed DEF; do not edit by hand.",
        f"# Die {die_width:.2f} um wide, the formatter's middle at {middle:.2f} um.",
        'include = "signoff/readout_top.limits.toml"',
        "",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        points = []
        bumps = bump_centres(net, nearest_strap(net, middle), die_width)
        for x, y in bumps:
            points.extend(pad_points(x, y))
        lines.append(f"# {len(bumps)} bumps")
        body = ", ".join(f'["M9", {x}, {y}]' for x, y in points)
        lines.append(f"sources.{net} = [{body}]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default=str(ROOT / "build/readout_top/stages/2_2_floorplan_macro.def"))
    parser.add_argument("--lef", default=str(ROOT / "build/formatter/views/formatter.lef"))
    arguments = parser.parse_args()
    OUTPUT.write_text(render(*floorplan(arguments.def_path, arguments.lef)))
    print(f"wrote {OUTPUT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
