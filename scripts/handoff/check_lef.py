#!/usr/bin/env python3
# ============================================================================
# check_lef.py : layers, pins, antenna areas and outline of an abstract
# ============================================================================
import argparse
import re
import sys

FORBIDDEN = ("TopMetal2", "TopVia2")


def read_ports(netlist, design):
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(rf"module {design}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if match:
                name = match.group(4)
                if match.group(2) is None:
                    ports.append(name)
                else:
                    first, last = int(match.group(2)), int(match.group(3))
                    step = -1 if first >= last else 1
                    ports += [f"{name}[{index}]" for index in range(first, last + step, step)]
            elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\S+\s+\S+\s*\(", line):
                break
    return ports


def read_lef(path, design):
    macro = {"size": None, "class": None, "pins": {}, "obstructions": {}}
    section = None
    pin = None
    layer = None
    inside = False
    layers_used = set()
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layers_used.add(words[1])
            if words[0] == "MACRO":
                inside = words[1] == design
                continue
            if not inside:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == design:
                inside = False
            elif words[0] == "CLASS":
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section, pin = "pin", words[1]
                macro["pins"][pin] = {"use": "SIGNAL", "direction": None, "layers": set(), "antenna": []}
            elif words[0] == "USE" and section == "pin":
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "DIRECTION" and section == "pin":
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and section == "pin":
                # value, then LAYER and its name
                layer_name = words[3] if len(words) > 3 and words[2] == "LAYER" else None
                macro["pins"][pin]["antenna"].append((words[0], float(words[1]), layer_name))
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "LAYER":
                layer = words[1]
                if section == "pin":
                    macro["pins"][pin]["layers"].add(layer)
            elif words[0] == "RECT" and section == "obs":
                box = tuple(float(word) for word in words[1:5])
                macro["obstructions"].setdefault(layer, []).append(box)
            elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
                section = None
            elif words[0] == "END" and section == "obs" and len(words) == 1:
                section = None
    return macro, layers_used


def main():
    parser = argparse.ArgumentParser(description="Layers, pins and outline of a hand-off abstract.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--supply-layers", required=True, help="comma-separated layers of the supply pins")
    parser.add_argument("--blocked", required=True, help="comma-separated layers blocked over the whole block")
    parser.add_argument("--open", default="", help="comma-separated layers left open between supply pins")
    parser.add_argument("lef")
    arguments = parser.parse_args()

    failures = []
    try:
        macro, layers_used = read_lef(arguments.lef, arguments.design)
        ports = read_ports(arguments.netlist, arguments.design)
    except (OSError, ValueError, IndexError) as error:
        print(f"check_lef: FAIL, cannot read the inputs: {error}")
        sys.exit(1)

    if macro["size"] is None:
        failures.append(f"no MACRO {arguments.design} with a SIZE")
        macro["size"] = (0.0, 0.0)
    if macro["class"] != "BLOCK":
        failures.append(f"class {macro['class']}, expected BLOCK")

    for layer in sorted(layers_used & set(FORBIDDEN)):
        failures.append(f"{layer} is used")

    # signal pins against the netlist
    if not ports:
        failures.append(f"no ports of {arguments.design} in {arguments.netlist}")
    signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = [port for port in ports if port not in signals]
    extra = sorted(signals - set(ports))
    if missing:
        failures.append(f"{len(missing)} ports without a pin: {missing[:5]}")
    if extra:
        failures.append(f"{len(extra)} pins that are no port: {extra[:5]}")

    # Antenna areas: every input carries its gate area once, on a layer of
    # its own shapes, so that the next level's check sees the gates behind it.
    inputs = {name: pin for name, pin in macro["pins"].items()
              if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")}
    gated = 0
    diffusion = 0
    ungated, repeated, misplaced = [], [], []
    for name, pin in sorted(inputs.items()):
        kinds = [entry[0] for entry in pin["antenna"]]
        if kinds.count("ANTENNAGATEAREA") == 0:
            ungated.append(name)
        if kinds.count("ANTENNAGATEAREA") > 1 or kinds.count("ANTENNADIFFAREA") > 1:
            repeated.append(name)
        gated += kinds.count("ANTENNAGATEAREA") == 1
        diffusion += kinds.count("ANTENNADIFFAREA") == 1
        for kind, value, layer in pin["antenna"]:
            if value < 0 or layer not in pin["layers"]:
                misplaced.append(f"{name} {kind} {value} LAYER {layer}")
    if ungated:
        failures.append(f"{len(ungated)} inputs without ANTENNAGATEAREA: {ungated[:5]}")
    if repeated:
        failures.append(f"{len(repeated)} inputs with a repeated antenna area: {repeated[:5]}")
    if misplaced:
        failures.append(f"{len(misplaced)} antenna areas negative or off the pin's layers: {misplaced[:5]}")
    if not inputs:
        failures.append("no input pin")

    # Outputs carry their drivers' diffusion where the block joins them on
    # the pin's layer or below, each area once and on the pin's own layers.
    outputs = {name: pin for name, pin in macro["pins"].items()
               if pin["direction"] == "OUTPUT" and pin["use"] not in ("POWER", "GROUND")}
    driven = 0
    for name, pin in sorted(outputs.items()):
        kinds = [entry[0] for entry in pin["antenna"]]
        if kinds.count("ANTENNAGATEAREA") > 1 or kinds.count("ANTENNADIFFAREA") > 1:
            failures.append(f"output {name} with a repeated antenna area")
        driven += kinds.count("ANTENNADIFFAREA") == 1
        for kind, value, layer in pin["antenna"]:
            if value < 0 or layer not in pin["layers"]:
                failures.append(f"output {name}: {kind} {value} LAYER {layer} negative or off the pin's layers")

    # supply pins
    supply_layers = set(arguments.supply_layers.split(","))
    for use in ("POWER", "GROUND"):
        pins = [name for name, pin in macro["pins"].items() if pin["use"] == use]
        if not pins:
            failures.append(f"no {use} pin")
        for name in pins:
            lacking = supply_layers - macro["pins"][name]["layers"]
            if lacking:
                failures.append(f"{use} pin {name} has no shape on {', '.join(sorted(lacking))}")

    # obstructions over the whole outline
    width, height = macro["size"]
    for layer in arguments.blocked.split(","):
        whole = any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height
                    for box in macro["obstructions"].get(layer, []))
        if not whole:
            failures.append(f"{layer} is not blocked over the whole {width} x {height} um")
    for layer in filter(None, arguments.open.split(",")):
        if layer in macro["obstructions"]:
            failures.append(f"{layer} carries an obstruction, though only supply pins are on it")

    for failure in failures:
        print(f"check_lef: FAIL, {arguments.design}: {failure}")
    supplies = sum(1 for pin in macro["pins"].values() if pin["use"] in ("POWER", "GROUND"))
    print(f"check_lef {arguments.design}: {width} x {height} um, {len(signals)} signal pins, "
          f"{supplies} supply pins on {arguments.supply_layers}, blocked {arguments.blocked}, "
          f"{gated} of {len(inputs)} inputs with gate area, {diffusion} with diffusion area, "
          f"{driven} of {len(outputs)} outputs with driver diffusion, "
          f"open {arguments.open or 'none'}: "
          f"{'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
