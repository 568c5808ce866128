#!/usr/bin/env python3
"""Writes block.txt, a small GDS (in KLayout's GDS2 text form) for the XOR check's self-test."""

import pathlib

import klayout.db as db

HERE = pathlib.Path(__file__).resolve().parent
NOTICE = "# Written by tests/cases/gds_xor/make_case.py. Edit that script and run it again.\n"

# The kit's database unit and layers, as its KLayout technology names them
DBU = 0.00025
WELL = (1, 0)
FIN = (2, 0)
GATE = (7, 0)
ACTIVE = (11, 0)
NSELECT = (12, 0)
LISD = (17, 0)
V0 = (18, 0)
M1 = (19, 0)
M1_PIN = (19, 251)
M2 = (20, 0)
V1 = (21, 0)
M3 = (30, 0)
M5_LABEL = (50, 2)
BOUNDARY = (100, 0)
DIEAREA = (235, 0)

SITE = 0.054
ROW = 0.27


def box(layout, cell, key, x0, y0, x1, y1):
    cell.shapes(layout.layer(*key)).insert(db.DBox(x0, y0, x1, y1))


def main():
    layout = db.Layout()
    layout.dbu = DBU

    # An inverter-sized leaf cell, drawn on the layers below M1 and on M1
    inverter = layout.create_cell("INVx1_case")
    width = 3 * SITE
    box(layout, inverter, WELL, 0, ROW / 2, width, ROW)
    for fin in range(4):
        box(layout, inverter, FIN, 0, 0.030 + fin * 0.054, width, 0.036 + fin * 0.054)
    box(layout, inverter, GATE, 0.075, 0, 0.087, ROW)
    box(layout, inverter, ACTIVE, 0.020, 0.020, width - 0.020, ROW - 0.020)
    box(layout, inverter, NSELECT, 0, 0, width, ROW / 2)
    box(layout, inverter, LISD, 0.030, 0.040, 0.054, 0.230)
    box(layout, inverter, V0, 0.033, 0.120, 0.051, 0.138)
    box(layout, inverter, M1, 0, -0.009, width, 0.009)
    box(layout, inverter, M1, 0, ROW - 0.009, width, ROW + 0.009)
    box(layout, inverter, M1_PIN, 0.120, 0.060, 0.138, 0.210)
    inverter.shapes(layout.layer(*M1_PIN)).insert(db.DText("A", db.DTrans(db.DVector(0.129, 0.135))))
    box(layout, inverter, BOUNDARY, 0, 0, width, ROW)

    # Two rows of eight, with wires on M2 and M3 and a port label
    top = layout.create_cell("xor_top")
    for row in range(2):
        for column in range(8):
            place = db.DTrans(db.DTrans.R0 if row == 0 else db.DTrans.M0,
                              db.DVector(1.0 + column * width, 1.5 + row * 2 * ROW))
            top.insert(db.DCellInstArray(inverter.cell_index(), place))
    box(layout, top, M2, 1.0, 1.62, 1.0 + 8 * width, 1.644)
    box(layout, top, V1, 1.12, 1.62, 1.138, 1.644)
    box(layout, top, M3, 2.0, 1.3, 2.024, 2.8)
    top.shapes(layout.layer(*M5_LABEL)).insert(db.DText("dma_tvalid", db.DTrans(db.DVector(2.012, 2.8))))
    box(layout, top, DIEAREA, 0, 0, 4.0, 3.2)

    options = db.SaveLayoutOptions()
    options.format = "GDS2Text"
    options.gds2_write_timestamps = False
    path = HERE / "block.txt"
    layout.write(str(path), options)
    path.write_text(NOTICE + path.read_text())


if __name__ == "__main__":
    main()
