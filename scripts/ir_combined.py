#!/usr/bin/env python3
# ============================================================================
# ir_combined.py : static IR drop of tile and top combined
# ============================================================================
"""ir_combined.py [--top DIR] [--tile DIR] [--pitch UM] [--limit PCT]

DIR is the output folder of a whole sign-off run (build/signoff/NAME).
Exits 1 when a combined drop exceeds the limit, and when an input is
missing or cannot be parsed.
"""

import argparse
import csv
import json
import os
import re
import sys

PHASES = 16


def fail(message):
    print(f"FAIL  {message}")
    return 1


def abort(message):
    fail(message)
    print("ir_combined: 1 failure(s)")
    return 1


def read_report(folder):
    with open(os.path.join(folder, "report.json")) as handle:
        return json.load(handle)


def level_drops(report):
    """{net: (mV, place)} from the ir check's items."""
    drops = {}
    for item in report["checks"]["ir"]["items"]:
        name = item["name"]
        if not name.startswith("drop/"):
            continue
        match = re.search(r"([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)", item["text"])
        if not match:
            raise ValueError(f"cannot parse '{item['text']}'")
        drops[name[5:]] = (float(match.group(1)), match.group(2))
    if not drops:
        raise ValueError("no drop/NET item in the ir check")
    return drops


def solver_script(folder, net):
    with open(os.path.join(folder, "ir", f"{net}.tcl")) as handle:
        return handle.read()


def tcl_list_pairs(text, variable):
    match = re.search(r"set ::so::" + variable + r" \[list (.*)\]\n", text)
    if not match:
        raise ValueError(f"no ::so::{variable} in the solver script")
    return re.findall(r'"([^"]+)" "([^"]+)"', match.group(1))


def supply_volts(text):
    match = re.search(r'set ::so::volts "([0-9.]+)"', text)
    if not match:
        raise ValueError("no ::so::volts in the solver script")
    return float(match.group(1))


def pin_boxes(text, layer):
    """Supply pin boxes on the layer, in um, as (x1, y1, x2, y2)."""
    match = re.search(r"set ::so::sources \[list (.*)\]\n", text)
    if not match:
        raise ValueError("no ::so::sources in the solver script")
    boxes = []
    for name, coords in re.findall(r'\[list "(\w+)" \[list ((?:"-?\d+" ?){4})\]\]', match.group(1)):
        if name == layer:
            boxes.append(tuple(int(value) / 1000.0 for value in re.findall(r"-?\d+", coords)))
    if not boxes:
        raise ValueError(f"no supply pin box on {layer}")
    return boxes


def via_currents(folder, net, layer):
    """(node on the layer, node below, layer below, amps) of every via into the layer."""
    vias = []
    with open(os.path.join(folder, "ir", f"{net}.current.csv")) as handle:
        rows = csv.reader(handle)
        next(rows)
        for row in rows:
            if (row[0] == layer) == (row[3] == layer):
                continue
            first, second = (float(row[1]), float(row[2])), (float(row[4]), float(row[5]))
            if row[0] == layer:
                vias.append((first, second, row[3], abs(float(row[6]))))
            else:
                vias.append((second, first, row[0], abs(float(row[6]))))
    if not vias:
        raise ValueError(f"{net}: no via current into {layer}")
    return vias


def tile_places(folder, master, size):
    """Outline of every instance of the master in the top's final DEF."""
    places = {}
    with open(os.path.join(folder, "layout", "final.def")) as handle:
        units = None
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
            match = re.match(r"\s*- (\S+) " + master + r" \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                if match.group(4) != "N":
                    raise ValueError(f"{match.group(1)} is placed {match.group(4)}, only N is handled")
                x, y = int(match.group(2)) / units, int(match.group(3)) / units
                places[match.group(1)] = (x, y, x + size[0], y + size[1])
    if not places:
        raise ValueError(f"no {master} in the top's final DEF")
    return places


def inside(node, box):
    return box[0] <= node[0] <= box[2] and box[1] <= node[1] <= box[3]


def tile_crossing_loads(top_vias, tile_vias, tile_layer, places):
    """The tile's own pin currents, moved to the top's crossings on each
    tile strap. A load between two crossings splits as on a strap fed at
    both of them."""
    loads = []
    for box in places.values():
        crossings = {}
        for _, below, layer, _ in top_vias:
            if layer == tile_layer and inside(below, box):
                crossings.setdefault(round(below[1], 2), []).append(below[0])
        for node, _, _, amps in tile_vias:
            x, y = node[0] + box[0], node[1] + box[1]
            row = crossings.get(round(y, 2))
            if not row:
                raise ValueError(f"no crossing on the tile strap at y {y:.2f}")
            left = max((value for value in row if value <= x), default=None)
            right = min((value for value in row if value >= x), default=None)
            if left is None or right is None or right == left:
                loads.append(((left if right is None else right, y), amps))
            else:
                loads.append(((left, y), amps * (right - x) / (right - left)))
                loads.append(((right, y), amps * (x - left) / (right - left)))
    return loads


def strap_loads(loads, boxes):
    """Loads grouped by the longest pin box that holds them."""
    straps = {}
    for node, amps in loads:
        holding = [box for box in boxes
                   if box[0] - 1e-3 <= node[0] <= box[2] + 1e-3 and box[1] - 1e-3 <= node[1] <= box[3] + 1e-3]
        if not holding:
            raise ValueError(f"load at {node} lies on no pin box")
        box = max(holding, key=lambda b: max(b[2] - b[0], b[3] - b[1]))
        straps.setdefault(box, []).append((node, amps))
    return straps


def line_drop(loads, feeds, positions, ohms_per_um):
    """Worst drop at the positions on a strap fed at ideal points, with
    point loads: each span between two feeds is grounded at both ends, and
    each end beyond the outer feeds hangs from one."""
    worst = (0.0, None)
    for position in positions:
        below = max((feed for feed in feeds if feed <= position), default=None)
        above = min((feed for feed in feeds if feed >= position), default=None)
        total = 0.0
        for load, amps in loads:
            load_below = max((feed for feed in feeds if feed <= load), default=None)
            load_above = min((feed for feed in feeds if feed >= load), default=None)
            if (load_below, load_above) != (below, above):
                continue
            if below is None:
                total += amps * min(above - position, above - load)
            elif above is None:
                total += amps * min(position - below, load - below)
            elif above > below:
                near = min(position, load) - below
                far = above - max(position, load)
                total += amps * near * far / (above - below)
        total *= ohms_per_um
        if total > worst[0]:
            worst = (total, position)
    return worst


def strap_drop(straps, ohms_per_square, pitch, region=None):
    """Worst drop along the pin straps between the chip's crossing straps,
    over every phase of those straps, at the loads inside the region. A
    strap shorter than the pitch is left out at the phases that miss it."""
    worst = (0.0, None, None, 0)
    unfed = set()
    for box, loads in straps.items():
        upright = box[3] - box[1] >= box[2] - box[0]
        low, high = (box[1], box[3]) if upright else (box[0], box[2])
        width = (box[2] - box[0]) if upright else (box[3] - box[1])
        along = [((node[1] if upright else node[0]), amps) for node, amps in loads]
        positions = [(node[1] if upright else node[0]) for node, _ in loads
                     if region is None or any(inside(node, area) for area in region)]
        if not positions:
            continue
        for step in range(PHASES):
            start = low + pitch * step / PHASES
            feeds = []
            while start <= high + 1e-6:
                feeds.append(start)
                start += pitch
            if not feeds:
                unfed.add(box)
                continue
            volts, position = line_drop(along, feeds, positions, ohms_per_square / width)
            if volts > worst[0]:
                place = ((box[0] + box[2]) / 2, position) if upright else (position, (box[1] + box[3]) / 2)
                worst = (volts, place, width, 0)
    return worst[:3] + (len(unfed),)


def macro_terminals(folder, net, instances):
    """Solver voltage at each macro's terminal of the net."""
    found = {}
    with open(os.path.join(folder, "ir", f"{net}.voltage.csv")) as handle:
        rows = csv.reader(handle)
        next(rows)
        for row in rows:
            if row[0] in instances and row[1] == net:
                found[row[0]] = float(row[5])
    return found


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--top", default="build/signoff/xtc_top")
    parser.add_argument("--tile", default="build/signoff/xtc_tile")
    parser.add_argument("--pitch", type=float, default=300.0,
                        help="pitch of the chip's TopMetal2 straps of one rail, um")
    parser.add_argument("--limit", type=float, default=2.0, help="per rail, percent of the supply")
    options = parser.parse_args()
    print(f"ir_combined top {options.top}, tile {options.tile}, chip strap pitch {options.pitch:.1f} um, "
          f"limit {options.limit:.2f}%")

    # both levels' sign-off figures
    try:
        top_report = read_report(options.top)
        tile_report = read_report(options.tile)
        top_drops = level_drops(top_report)
        tile_drops = level_drops(tile_report)
        tile_master = tile_report["top"]
        tile_mw = float(tile_report["figures"]["power_mw"])
        top_note = " ".join(top_report["checks"]["ir"]["notes"])
        tile_note = " ".join(tile_report["checks"]["ir"]["notes"])
        tile_size = (float(tile_report["figures"]["die_width_um"]), float(tile_report["figures"]["die_height_um"]))
    except (OSError, ValueError, KeyError, TypeError) as error:
        return abort(f"cannot read the sign-off reports: {error}")

    if set(top_drops) != set(tile_drops):
        return abort(f"the levels have different supply nets: {sorted(top_drops)} and {sorted(tile_drops)}")

    # tile instances of the top
    try:
        with open(os.path.join(options.top, "power", "instances.tsv")) as handle:
            tiles = {row["instance"] for row in csv.DictReader(handle, delimiter="\t") if row["cell"] == tile_master}
    except (OSError, KeyError) as error:
        return abort(f"cannot read the top's instance power: {error}")
    if not tiles:
        return abort(f"the top holds no {tile_master}")
    try:
        places = tile_places(options.top, tile_master, tile_size)
    except (OSError, ValueError) as error:
        return abort(f"cannot place the tiles: {error}")
    if set(places) != tiles:
        return abort(f"the DEF and the instance power list different tiles: {sorted(places)}, {sorted(tiles)}")

    failures = 0

    for net in sorted(top_drops):
        print(f"-- {net}")
        try:
            top_script = solver_script(options.top, net)
            volts = supply_volts(top_script)
            tile_volts = supply_volts(solver_script(options.tile, net))
            if abs(volts - tile_volts) > 1e-6:
                raise ValueError(f"supply {volts} V at the top and {tile_volts} V in the tile")

            # The top's solver holds each supply pin at the supply along its
            # whole length. The chip feeds the pins only where its TopMetal2
            # straps cross them, so the drop along each pin strap is added.
            match = re.search(net + r" over its (\d+) pin shapes on (\w+)", top_note)
            if not match:
                raise ValueError(f"the top's ir note does not say that {net} is fed over its pins: '{top_note}'")
            pin_layer = match.group(2)
            ohms = dict(tcl_list_pairs(top_script, "ohms"))
            top_vias = via_currents(options.top, net, pin_layer)

            # The top's solver draws each tile's current from a few nodes of
            # its pins. The tile's own map of where it draws from its pins
            # takes their place on the top's straps.
            match = re.search(net + r" over its (\d+) pin shapes on (\w+)", tile_note)
            if not match:
                raise ValueError(f"the tile's ir note does not say that {net} is fed over its pins: '{tile_note}'")
            tile_layer = match.group(2)
            tile_vias = via_currents(options.tile, net, tile_layer)
            tile_rows = {round(node[1] + box[1], 2) for box in places.values() for node, *_ in tile_vias}
            loads = [(node, amps) for node, below, _, amps in top_vias
                     if round(below[1], 2) not in tile_rows or not any(inside(below, box) for box in places.values())]
            loads += tile_crossing_loads(top_vias, tile_vias, tile_layer, places)
            straps = strap_loads(loads, pin_boxes(top_script, pin_layer))
            sheet = float(ohms[pin_layer])
            over_tiles = strap_drop(straps, sheet, options.pitch, list(places.values()))
            anywhere = strap_drop(straps, sheet, options.pitch)

            # Drop at the tiles' supply terminals in the top, scaled up when
            # the tile now draws more than the top's run counted for it.
            watts = dict(tcl_list_pairs(top_script, "watts"))
            counted_mw = min(float(watts[name]) * 1000.0 for name in tiles)
            scale = max(1.0, tile_mw / counted_mw)
            terminals = macro_terminals(options.top, net, tiles)
            if set(terminals) != tiles:
                raise ValueError(f"no terminal voltage for {sorted(tiles - set(terminals))}")
            ground = max(terminals.values()) < volts / 2
            at_tiles = {name: (value if ground else volts - value) * 1000.0 for name, value in terminals.items()}
            worst_tile = max(at_tiles, key=at_tiles.get)
        except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
            failures += fail(f"{net}: {error}")
            continue

        supply_mv = volts * 1000.0
        top_own, top_place = top_drops[net]
        tile_own, tile_place = tile_drops[net]
        to_tile = over_tiles[0] * 1000.0 + at_tiles[worst_tile] * scale + tile_own
        to_top = anywhere[0] * 1000.0 + top_own

        print(f"{net} supply                 {volts:.3f} V, {len(straps)} straps on {pin_layer}, "
              f"{sum(len(loads) for loads in straps.values())} loads, "
              f"{sum(amps for loads in straps.values() for _, amps in loads) * 1000.0:.2f} mA")
        for label, (drop, place, width, unfed) in (("strap drop over tiles", over_tiles),
                                                   ("strap drop anywhere", anywhere)):
            print(f"{net} {label:22s} {drop * 1000.0:7.3f} mV at ({place[0]:.2f}, {place[1]:.2f}), "
                  f"{width:.2f} um strap, worst of {PHASES} phases, {unfed} short straps missed at some")
        print(f"{net} top at tile terminal   {at_tiles[worst_tile]:7.3f} mV at {worst_tile}, "
              f"x {scale:.3f} (tile {tile_mw:.2f} mW, counted {counted_mw:.2f} mW)")
        print(f"{net} tile own worst         {tile_own:7.3f} mV at {tile_place}")
        print(f"{net} top own worst          {top_own:7.3f} mV at {top_place}")
        for path, value in (("worst tile cell", to_tile), ("worst top cell", to_top)):
            percent = value / supply_mv * 100.0
            verdict = "PASS" if percent <= options.limit else "FAIL"
            print(f"{net} to {path:17s}  {value:7.3f} mV, {percent:.3f}% (at most {options.limit:.2f}%): {verdict}")
            if verdict == "FAIL":
                failures += fail(f"{net}: {value:.3f} mV from the chip's strap crossings to the {path}, "
                                 f"{percent:.3f}% of {volts:.2f} V")

    print(f"ir_combined: {failures} failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
