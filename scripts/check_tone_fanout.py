#!/usr/bin/env python3
# ============================================================================
# check_tone_fanout.py : tiles reached by each tone-bus register
# ============================================================================
"""check_tone_fanout.py TOP_NETLIST TILE_NETLIST

Follows every tone_i and tone_q pin of each tile instance back through
combinational cells (buffers, inverters or any other logic) to the
registers behind it, and counts the tiles that each such register reaches.
A tile tone pin with no register behind it fails, as does a register that
reaches more than two tiles.
"""

import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import xtc_netlist  # noqa: E402

TILES = [f"u_tile{line}" for line in range(6)]
TONE_BITS = 144
TILES_PER_REGISTER = 2


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 1
    failures = []
    try:
        cells = xtc_netlist.read_liberty(xtc_netlist.kit_liberty())
        modules = xtc_netlist.read_verilog(sys.argv[1:3])
        design = xtc_netlist.Design(cells, modules, "xtc_top")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  cannot read the netlists: {error}")
        print("check_tone_fanout: 1 failure(s)")
        return 1

    found = sorted(name for cell, name, _ in modules["xtc_top"].instances if cell == "xtc_tile")
    if found != TILES:
        print(f"FAIL  tile instances {found}, expected {TILES}")
        print("check_tone_fanout: 1 failure(s)")
        return 1

    drivers, _ = design.connections()
    top_inputs = {design.net[net]: name for name, net in design.ports.items()
                  if design.port_direction[name] == "input"}

    # registers behind each tile tone pin
    reaches = collections.defaultdict(set)
    pins = 0
    for tile in TILES:
        boundary = design.boundaries[tile]
        for part in "iq":
            for bit in range(TONE_BITS):
                name = f"tone_{part}[{bit}]"
                if name not in boundary:
                    failures.append(f"{tile}/{name} is not connected")
                    continue
                pins += 1
                stack = [design.net[boundary[name]]]
                seen = set(stack)
                behind = set()
                while stack:
                    net = stack.pop()
                    if net in top_inputs:
                        behind.add(f"port {top_inputs[net]}")
                    for index, pin in drivers.get(net, ()):
                        path, cell_name, connections = design.instances[index]
                        cell = cells[cell_name]
                        if cell.is_storage():
                            behind.add(path)
                        elif cell.kind == "logic":
                            for input_pin, input_net in connections.items():
                                input_net = design.net[input_net]
                                if design.direction(cell_name, input_pin) == "input" and input_net not in seen:
                                    seen.add(input_net)
                                    stack.append(input_net)
                        else:
                            behind.add(f"{cell.kind} {path}")
                registers = {item for item in behind if not item.startswith(("port ", "memory ", "clock_gate "))}
                if not registers:
                    failures.append(f"{tile}/{name} has no register behind it ({', '.join(sorted(behind)) or 'undriven'})")
                for register in registers:
                    reaches[register].add(tile)

    # register groups by name without the bit
    groups = collections.defaultdict(lambda: [0, set(), 0])
    for register, tiles in reaches.items():
        group = re.sub(r"\[\d+\].*$", "", register)
        groups[group][0] += 1
        groups[group][1] |= tiles
        groups[group][2] = max(groups[group][2], len(tiles))
    for group in sorted(groups):
        count, tiles, widest = groups[group]
        print(f"check_tone_fanout {group:24s} registers {count:4d}  tiles {' '.join(sorted(tiles))}  "
              f"at most {widest} per register")

    spread = collections.Counter(len(tiles) for tiles in reaches.values())
    widest = max(spread) if spread else 0
    print(f"check_tone_fanout tile tone pins {pins} of {len(TILES) * 2 * TONE_BITS}, tone-bus registers "
          f"{len(reaches)}, tiles per register {dict(sorted(spread.items()))}, "
          f"most {widest}, limit {TILES_PER_REGISTER}")
    if pins != len(TILES) * 2 * TONE_BITS:
        failures.append(f"{pins} tile tone pins found, expected {len(TILES) * 2 * TONE_BITS}")
    over = sorted(register for register, tiles in reaches.items() if len(tiles) > TILES_PER_REGISTER)
    if over:
        failures.append(f"{len(over)} registers reach more than {TILES_PER_REGISTER} tiles, first {over[0]} "
                        f"({' '.join(sorted(reaches[over[0]]))})")

    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if failures:
        print(f"check_tone_fanout: {len(failures)} failure(s)")
        return 1
    print("check_tone_fanout: clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
