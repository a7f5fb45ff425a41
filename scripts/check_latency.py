#!/usr/bin/env python3
# ============================================================================
# check_latency.py : register stages from tone ports to DAC ports
# ============================================================================
"""check_latency.py TOP_NETLIST TILE_NETLIST

Counts the registers on every structural path from each seq_tone_i and
seq_tone_q bit to each dac_data bit of the flat top, through the tiles.
The DAC samples one edge after the last register, so the count is the
latency in core cycles. Paths through the delay taps T1 to T3 are left out,
which gives the latency at zero programmed delay; they are counted apart,
for information. Scan, clock and reset pins carry no tone sample and are
not followed. A path that is missing while another of the same length
reaches the same DAC bit is not seen.
"""

import collections
import functools
import operator
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import xtc_netlist  # noqa: E402

LIMIT = 11
RTL_LATENCY = 6
LINES = 6
STREAMS = 12
STREAM_BITS = 12
DAC_BITS = 28
TAP = re.compile(r"\.T[123]_")
LONGEST = 32


def propagate(design, sources, skip_taps):
    """{net: {registers: bit mask of sources}} over the data paths."""
    fanout = collections.defaultdict(list)
    for path, cell_name, pins in design.instances:
        cell = design.cells[cell_name]
        outputs = [design.net[net] for pin, net in pins.items()
                   if design.direction(cell_name, pin) == "output"]
        if cell.kind == "logic":
            inputs, weight = [pin for pin in pins if design.direction(cell_name, pin) == "input"], 0
        elif cell.is_storage() and not (skip_taps and TAP.search(path)):
            inputs, weight = [pin for pin in pins if pin in cell.data_pins], 1
        else:
            continue
        for pin in inputs:
            fanout[design.net[pins[pin]]].append((outputs, weight))

    state = collections.defaultdict(dict)
    pending = collections.defaultdict(dict)
    queue = collections.deque()
    for index, net in enumerate(sources):
        state[net][0] = state[net].get(0, 0) | 1 << index
        pending[net][0] = state[net][0]
        queue.append(net)

    while queue:
        net = queue.popleft()
        change = pending.pop(net, {})
        for outputs, weight in fanout.get(net, ()):
            for count, mask in change.items():
                stages = count + weight
                if stages > LONGEST:
                    raise RuntimeError(f"a path from the tone ports passes over {LONGEST} registers (a loop)")
                for target in outputs:
                    known = state[target].get(stages, 0)
                    new = mask & ~known
                    if not new:
                        continue
                    state[target][stages] = known | new
                    if target not in pending:
                        queue.append(target)
                    pending[target][stages] = pending[target].get(stages, 0) | new
    return state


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
        print("check_latency: 1 failure(s)")
        return 1

    # tone bits, stream by stream
    names = [f"seq_tone_{part}[{STREAM_BITS * stream + bit}]"
             for stream in range(STREAMS) for part in "iq" for bit in range(STREAM_BITS)]
    missing = [name for name in names if name not in design.ports]
    sinks = {line: [f"dac_data{line}[{bit}]" for bit in range(DAC_BITS)] for line in range(LINES)}
    missing += [name for bits in sinks.values() for name in bits if name not in design.ports]
    if missing:
        print(f"FAIL  {len(missing)} tone or DAC port bits missing, first {missing[0]}")
        print("check_latency: 1 failure(s)")
        return 1
    sources = [design.net[design.ports[name]] for name in names]
    stream_mask = {stream: ((1 << 2 * STREAM_BITS) - 1) << 2 * STREAM_BITS * stream for stream in range(STREAMS)}

    try:
        direct = propagate(design, sources, skip_taps=True)
        delayed = propagate(design, sources, skip_taps=False)
    except RuntimeError as error:
        print(f"FAIL  {error}")
        print("check_latency: 1 failure(s)")
        return 1

    # per line
    every_count = set()
    for line, bits in sinks.items():
        counts = collections.defaultdict(int)
        streams = set()
        unreached = 0
        for name in bits:
            reached = direct.get(design.net[design.ports[name]], {})
            if not reached:
                unreached += 1
            for count, mask in reached.items():
                counts[count] |= mask
                streams |= {stream for stream, bits_of in stream_mask.items() if mask & bits_of}
        every_count |= set(counts)
        tone_bits = bin(functools.reduce(operator.or_, counts.values(), 0)).count("1")
        with_taps = sorted({count for name in bits
                            for count in delayed.get(design.net[design.ports[name]], {})})
        print(f"check_latency dac_data{line}: register stages {sorted(counts)} from {len(streams)} of "
              f"{STREAMS} tone streams ({tone_bits} of {len(names)} bits), "
              f"through the delay taps {with_taps}")
        if unreached:
            failures.append(f"dac_data{line}: {unreached} bits reached by no tone bit")
        if len(streams) != STREAMS:
            failures.append(f"dac_data{line}: reached by {len(streams)} of {STREAMS} tone streams")
        if len(counts) > 1:
            failures.append(f"dac_data{line}: register stages differ between paths: {sorted(counts)}")

    latency = max(every_count) if every_count else None
    print(f"check_latency tone port to DAC port at zero delay: {sorted(every_count)} cycles, "
          f"limit {LIMIT}, RTL figure {RTL_LATENCY}")
    if len(every_count) != 1:
        failures.append(f"latency differs between lines or paths: {sorted(every_count)}")
    if latency is None or latency > LIMIT:
        failures.append(f"latency {latency} cycles, over {LIMIT}")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"check_latency: {len(failures)} failure(s)")
        return 1
    print("check_latency: clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
