#!/usr/bin/env python3
"""Writes the top's supply bumps as sign-off feed points (signoff/readout_top.bumps.toml)."""

import argparse
import sys
from pathlib import Path

OUTPUT = Path(__file__).resolve().parent.parent / "signoff" / "readout_top.bumps.toml"

# Die and the M9 straps of the top grid (flow/pdn_top.tcl), in um
DIE_WIDTH = 386.1
STRAP_LOW = 1.071
STRAP_HIGH = 265.689

# Each rail's bumps stand 40 um apart both ways, VDD and VSS in a
# checkerboard offset by 10 um across and 20 um along the straps. One
# column of each rail runs over the formatter's middle (197.4 um), where
# sign-off puts the formatter's whole current.
BUMP_PITCH = 40.0
BUMPS = {
    "VDD": (200.54, 25.0),
    "VSS": (190.54, 5.0),
}
FIRST_STRAP = {"VDD": 20.54, "VSS": 10.54}

# A 16 um pad feeds its rail's strap along 16 um. Sign-off takes each
# point as a square of the strap's width (1.6 um), so points 1.6 um apart
# cover the pad.
PAD = 16.0
STEP = 1.6


def bump_centres(net, x_ref, y_ref):
    columns = []
    x = x_ref % BUMP_PITCH
    while x < FIRST_STRAP[net]:
        x += BUMP_PITCH
    while x < DIE_WIDTH:
        columns.append(round(x, 3))
        x += BUMP_PITCH
    rows = []
    y = y_ref % BUMP_PITCH
    while y < STRAP_HIGH:
        rows.append(round(y, 3))
        y += BUMP_PITCH
    return [(x, y) for x in columns for y in rows]


def pad_points(x, y):
    count = round(PAD / STEP)
    points = []
    for index in range(count):
        along = y - PAD / 2 + STEP / 2 + index * STEP
        if STRAP_LOW + STEP / 2 <= along <= STRAP_HIGH - STEP / 2:
            points.append((x, round(along, 3)))
    return points


def render():
    lines = [
        "# Supply bumps of the top as feed points for the static drop, written by",
        "# scripts/bump_sources.py; do not edit by hand.",
        'include = "signoff/readout_top.limits.toml"',
        "",
        "[power]",
    ]
    for net, (x_ref, y_ref) in BUMPS.items():
        points = []
        bumps = bump_centres(net, x_ref, y_ref)
        for x, y in bumps:
            points.extend(pad_points(x, y))
        lines.append(f"# {len(bumps)} bumps")
        body = ", ".join(f'["M9", {x}, {y}]' for x, y in points)
        lines.append(f"sources.{net} = [{body}]")
    return "\n".join(lines) + "\n"


def main():
    argparse.ArgumentParser(description=__doc__).parse_args()
    OUTPUT.write_text(render())
    print(f"wrote {OUTPUT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
