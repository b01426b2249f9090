#!/usr/bin/env python3
"""Small GDS files for the layout comparison: a two-cell block and copies of it with one change each."""

import argparse
import os

import klayout.db as db

# kit layer numbers
M1, M1_PIN, M2, V1, M4, M4_LABEL = (19, 0), (19, 251), (20, 0), (21, 0), (40, 0), (40, 2)
CHANGES = ("same", "m4_moved", "m1_in_cell", "instance_moved", "label_renamed", "other_top")


def block(change=None):
    layout = db.Layout()
    layout.dbu = 0.00025
    layer = {key: layout.layer(*key) for key in (M1, M1_PIN, M2, V1, M4, M4_LABEL)}

    # a cell with a pin on M1, placed twice
    inverter = layout.create_cell("INVx1")
    width = 40 if change == "m1_in_cell" else 36
    inverter.shapes(layer[M1]).insert(db.Box(0, 0, width, 400))
    inverter.shapes(layer[M1_PIN]).insert(db.Text("A", db.Trans(18, 200)))
    top = layout.create_cell("other" if change == "other_top" else "kvq")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    shift = 144 if change == "instance_moved" else 0
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(1000 + shift, 0)))

    # routing in the top cell
    top.shapes(layer[M2]).insert(db.Box(0, 180, 1036, 252))
    top.shapes(layer[V1]).insert(db.Box(0, 180, 36, 252))
    track = 256 if change == "m4_moved" else 0
    top.shapes(layer[M4]).insert(db.Path([db.Point(0, 1000 + track), db.Point(2000, 1000 + track)], 96))
    name = "out_valid" if change == "label_renamed" else "out_ready"
    top.shapes(layer[M4_LABEL]).insert(db.Text(name, db.Trans(1000, 1000)))
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    block().write(os.path.join(arguments.folder, "before.gds"))
    for change in CHANGES:
        block(change).write(os.path.join(arguments.folder, f"{change}.gds"))


if __name__ == "__main__":
    main()
