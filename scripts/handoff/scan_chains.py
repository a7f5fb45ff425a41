#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced from the hand-off netlists
# ============================================================================
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import xtc_netlist  # noqa: E402

GENERATOR = "scripts/handoff/scan_chains.py"
ENABLE = "scan_en"
TEST_MODE = "scan_mode"
FOLLOWED = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTING = re.compile(r"sg13g2_inv_\d+$")


def fail(message):
    print(f"scan_chains: FAIL, {message}")
    sys.exit(1)


class Netlist:
    def __init__(self, design):
        self.design = design
        self.drivers, self.loads = design.connections()
        self.port_of_net = {}
        for bit, net in design.ports.items():
            self.port_of_net.setdefault(design.net[net], []).append(bit)

    def cell(self, index):
        return self.design.instances[index][1]

    def path(self, index):
        return self.design.instances[index][0]

    def pins(self, index):
        return self.design.instances[index][2]

    def net_of(self, index, pin):
        return self.design.net[self.pins(index)[pin]]

    def port_net(self, bit):
        return self.design.net[self.design.ports[bit]]

    def forward(self, net, inverted):
        """Scan data pins and scan outputs reached through buffers and inverters."""
        reached = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.port_of_net.get(net, []):
                if bit.startswith("scan_out["):
                    reached.append(("port", bit, inverted))
            for index, pin in self.loads.get(net, []):
                cell = self.cell(index)
                if pin == "SCD":
                    reached.append(("flop", index, inverted))
                elif pin == "A" and FOLLOWED.match(cell):
                    pending.append((self.net_of(index, "X"), inverted))
                elif pin == "A" and INVERTING.match(cell):
                    pending.append((self.net_of(index, "Y"), not inverted))
        return reached

    def source_port(self, net):
        """The input port behind a net, through buffers, inverters and clock gates."""
        inverted = False
        for _ in range(10000):
            ports = [bit for bit in self.port_of_net.get(net, []) if self.design.port_direction[bit] == "input"]
            if ports:
                return ports[0], inverted
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inverted
            index, pin = drivers[0]
            cell = self.cell(index)
            if FOLLOWED.match(cell):
                net = self.net_of(index, "A")
            elif INVERTING.match(cell):
                net = self.net_of(index, "A")
                inverted = not inverted
            elif "GCLK" in self.pins(index) and pin == "GCLK":
                net = self.net_of(index, "CLK")
            else:
                return None, inverted
        return None, inverted


def trace(netlist, chain):
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    if scan_in not in netlist.design.ports or scan_out not in netlist.design.ports:
        fail(f"chain {chain} has no {scan_in} or {scan_out}")

    cells = []
    clocks = set()
    visited = set()
    reached = netlist.forward(netlist.port_net(scan_in), False)
    while True:
        if len(reached) != 1:
            where = cells[-1]["instance"] if cells else scan_in
            fail(f"chain {chain}: {len(reached)} scan paths leave {where}")
        kind, target, inverted = reached[0]
        if kind == "port":
            if target != scan_out:
                fail(f"chain {chain} from {scan_in} ends at {target}")
            return {"name": f"chain{chain}", "scan_in": scan_in, "scan_out": scan_out,
                    "output_inverted": inverted, "cells": cells, "clocks": clocks}
        if target in visited:
            fail(f"chain {chain} loops at {netlist.path(target)}")
        visited.add(target)

        enable, _ = netlist.source_port(netlist.net_of(target, "SCE"))
        if enable != ENABLE:
            fail(f"chain {chain}: {netlist.path(target)} takes its scan enable from {enable}")
        clock, clock_inverted = netlist.source_port(netlist.net_of(target, "CLK"))
        if clock is None:
            fail(f"chain {chain}: no clock port found for {netlist.path(target)}")
        clocks.add((clock, "falling" if clock_inverted else "rising"))
        cells.append({"instance": netlist.path(target), "cell": netlist.cell(target), "inverted": inverted})

        reached = []
        for output, flips in (("Q", False), ("Q_N", True)):
            if output in netlist.pins(target):
                reached += netlist.forward(netlist.net_of(target, output), inverted != flips)


def write_json(path, design, chains, sources):
    records = []
    for chain in chains:
        (clock, edge), = chain["clocks"]
        records.append({
            "name": chain["name"],
            "scan_in": chain["scan_in"],
            "scan_out": chain["scan_out"],
            "clock": clock,
            "edge": edge,
            "length": len(chain["cells"]),
            "output_inverted": chain["output_inverted"],
            "cells": [cell["instance"] for cell in chain["cells"]],
            "inverted_cells": [index for index, cell in enumerate(chain["cells"]) if cell["inverted"]],
        })
    description = {
        "design": design,
        "generator": GENERATOR,
        "netlists": sources,
        "scan_enable": {"port": ENABLE, "active": 1},
        "test_mode": {TEST_MODE: 1},
        "order": "cells run from scan_in to scan_out; inverted_cells lists the positions "
                 "that hold the scan input's value inverted",
        "chains": records,
    }
    with open(path, "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")
    return records


def write_stil(path, design, records):
    def quoted(name):
        return f'"{name}"'

    lines = ["STIL 1.0;", "",
             f"// Scan structure of {design}, generated by {GENERATOR}.",
             "// Only the ScanStructures block is given, with no test patterns.", ""]
    signals = sorted({ENABLE, TEST_MODE} | {record["clock"] for record in records})
    lines.append("Signals {")
    for record in records:
        lines.append(f"    {quoted(record['scan_in'])} In; {quoted(record['scan_out'])} Out;")
    for signal in signals:
        lines.append(f"    {quoted(signal)} In;")
    lines += ["}", "", "ScanStructures {"]
    for record in records:
        lines += [f"    ScanChain {quoted(record['name'])} {{",
                  f"        ScanLength {record['length']};",
                  f"        ScanIn {quoted(record['scan_in'])};",
                  f"        ScanOut {quoted(record['scan_out'])};",
                  f"        ScanEnable {quoted(ENABLE)};",
                  f"        ScanMasterClock {quoted(record['clock'])};",
                  "        ScanCells"]
        for index, cell in enumerate(record["cells"]):
            mark = "! " if index in record["inverted_cells"] else ""
            lines.append(f"            {mark}{quoted(cell)}")
        lines += ["        ;", "    }"]
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Scan chains traced from the hand-off netlists.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--stil", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    for path in arguments.netlists:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    try:
        cells = xtc_netlist.read_liberty(xtc_netlist.kit_liberty())
        modules = xtc_netlist.read_verilog(arguments.netlists)
        design = xtc_netlist.Design(cells, modules, arguments.design)
    except (ValueError, KeyError, OSError) as error:
        fail(f"cannot read the netlists: {error}")
    netlist = Netlist(design)

    chains = [trace(netlist, chain) for chain in range(arguments.chains)]
    for chain in chains:
        if len(chain["clocks"]) != 1:
            fail(f"{chain['name']} mixes clocks {sorted(chain['clocks'])}")
    extra = [bit for bit in design.ports if bit.startswith("scan_in[")
             and int(bit[8:-1]) >= arguments.chains]
    if extra:
        fail(f"{len(extra)} scan inputs beyond the {arguments.chains} chains traced")

    chained = sum(len(chain["cells"]) for chain in chains)
    scan_flops = sum(1 for _, _, pins in design.instances if "SCD" in pins)
    if chained != scan_flops:
        fail(f"{chained} flops on the chains, {scan_flops} scan flops in the netlist")

    records = write_json(arguments.json, arguments.design, chains, [os.path.basename(path) for path in arguments.netlists])
    write_stil(arguments.stil, arguments.design, records)
    for record in records:
        print(f"scan_chains {arguments.design} {record['name']:8s} {record['scan_in']:13s} -> "
              f"{record['scan_out']:14s} {record['clock']:10s} {record['length']:4d} flops")
    print(f"scan_chains {arguments.design}: {len(records)} chains, {chained} flops, "
          f"every scan flop on one chain")


if __name__ == "__main__":
    main()
