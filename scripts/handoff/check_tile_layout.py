#!/usr/bin/env python3
# ============================================================================
# check_tile_layout.py : the top's tile layout against the handed-off tile
# ============================================================================
import argparse
import sys

import klayout.db as db


def summary(path, cell_name):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(cell_name)
    if cell is None:
        return None
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        children[name] = children.get(name, 0) + 1
    return shapes, children


def main():
    parser = argparse.ArgumentParser(description="The top's tile layout against the handed-off tile.")
    parser.add_argument("--cell", default="xtc_tile")
    parser.add_argument("top_gds")
    parser.add_argument("tile_gds")
    arguments = parser.parse_args()

    try:
        inside = summary(arguments.top_gds, arguments.cell)
        alone = summary(arguments.tile_gds, arguments.cell)
    except RuntimeError as error:
        print(f"check_tile_layout: FAIL, cannot read the layouts: {error}")
        sys.exit(1)
    if inside is None or alone is None:
        print(f"check_tile_layout: FAIL, no cell {arguments.cell} in one of the layouts")
        sys.exit(1)

    differing = sorted(key for key in set(inside[0]) | set(alone[0]) if inside[0].get(key) != alone[0].get(key))
    instances = (sum(inside[1].values()), sum(alone[1].values()))
    same = not differing and inside[1] == alone[1]
    for layer in differing[:5]:
        print(f"check_tile_layout: layer {layer[0]}/{layer[1]}: {inside[0].get(layer, 0)} shapes in the top, "
              f"{alone[0].get(layer, 0)} in the tile")
    print(f"check_tile_layout: {arguments.cell} in the top has {instances[0]} instances, the handed-off tile "
          f"{instances[1]}, {len(differing)} layers differ: {'PASS' if same else 'FAIL'}")
    sys.exit(0 if same else 1)


if __name__ == "__main__":
    main()
