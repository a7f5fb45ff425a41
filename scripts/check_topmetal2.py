#!/usr/bin/env python3
# ============================================================================
# check_topmetal2.py : no TopMetal2 in the final layouts
# ============================================================================
"""Run with $PYTHON_EXE (it has the klayout module):

    check_topmetal2.py [--map FILE] GDS:TOPCELL [GDS:TOPCELL ...]

Exits 1 when a layout holds a TopMetal2 or TopVia2 shape under its top cell,
and when a file, its top cell or the layer map cannot be read.
"""

import argparse
import os
import sys

import klayout.db as db

SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"FAIL  {message}")
    return 1


def layers_of(map_file, names):
    """{name: {(layer, datatype)}} for the named layers of the kit's map."""
    found = {name: set() for name in names}
    with open(map_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 4 or fields[0].startswith("#"):
                continue
            name = fields[0]
            if name == "NAME":
                name = fields[1].split("/")[0]
            if name in found:
                found[name].add((int(fields[-2]), int(fields[-1])))
    return found


def count_shapes(layout, cell, pairs):
    count = 0
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = cell.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    return count


def wide_line_spacing(layout, cell, layer, datatype):
    """The kit's TM2.bR: lines under 5 um apart where one is wider than
    5 um and they run side by side for over 50 um."""
    index = layout.find_layer(layer, datatype)
    metal = db.Region(cell.begin_shapes_rec(index)).merged()
    half = int(round(WIDE_UM / 2 / layout.dbu))
    wide = metal.sized(-half).sized(half)
    pairs = metal.space_check(
        int(round(SPACE_UM / layout.dbu)), False, db.Region.Euclidian,
        None, int(round((RUN_UM + 0.001) / layout.dbu)), None)
    count = 0
    for pair in pairs.each():
        if any(not db.Edges(edge).interacting(wide).is_empty() for edge in (pair.first, pair.second)):
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"))
    parser.add_argument("layouts", nargs="+", metavar="GDS:TOPCELL")
    options = parser.parse_args()

    failures = 0
    if not os.path.isfile(options.map):
        print(f"FAIL  no layer map at {options.map}")
        return 1
    layers = layers_of(options.map, ["TopMetal1", "TopMetal2", "TopVia2"])
    drawing = (134, 0)
    if not layers["TopMetal2"] or not layers["TopVia2"] or drawing not in layers["TopMetal2"]:
        print(f"FAIL  TopMetal2 or TopVia2 not found in {options.map}")
        return 1
    print("check_topmetal2 layers: TopMetal2 "
          + " ".join(f"{l}/{d}" for l, d in sorted(layers["TopMetal2"]))
          + ", TopVia2 " + " ".join(f"{l}/{d}" for l, d in sorted(layers["TopVia2"])))

    for entry in options.layouts:
        path, _, top_name = entry.rpartition(":")
        if not path or not top_name:
            failures += fail(f"{entry}: give GDS:TOPCELL")
            continue
        if not os.path.isfile(path):
            failures += fail(f"{path}: no such file")
            continue
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            failures += fail(f"{path}: {error}")
            continue
        cell = layout.cell(top_name)
        if cell is None:
            failures += fail(f"{path}: no cell {top_name}")
            continue

        below = count_shapes(layout, cell, layers["TopMetal1"])
        metal = count_shapes(layout, cell, layers["TopMetal2"])
        vias = count_shapes(layout, cell, layers["TopVia2"])
        box = cell.dbbox()
        print(f"check_topmetal2 {top_name:8s} {path}: {box.width():.2f} x {box.height():.2f} um, "
              f"TopMetal1 shapes {below}, TopMetal2 shapes {metal}, TopVia2 shapes {vias}")
        if metal or vias:
            failures += fail(f"{top_name}: {metal} TopMetal2 and {vias} TopVia2 shapes")
        if metal:
            spacing = wide_line_spacing(layout, cell, *drawing)
            print(f"check_topmetal2 {top_name:8s} TM2.bR violations {spacing} "
                  f"(space {SPACE_UM} um, width over {WIDE_UM} um, run over {RUN_UM} um)")
            if spacing:
                failures += fail(f"{top_name}: {spacing} TM2.bR violations")

    if failures:
        print(f"check_topmetal2: {failures} failure(s)")
        return 1
    print("check_topmetal2: clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
