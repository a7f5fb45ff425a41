#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation through every chain
# ============================================================================
import argparse
import os
import subprocess
import sys
from collections import Counter

TILE_CHAINS = 4
LINES = 6
TOP_CORE_CHAINS = range(24, 28)
TOP_FABRIC_CHAIN = 28
MARGIN = 16


def fail(message):
    print(f"scan-shift: FAIL, {message}")
    sys.exit(1)


def read_chain_file(path, allowed):
    """Chain lengths from lines '<chain> <flop>'."""
    if not path or not os.path.isfile(path):
        fail(f"chain file {path} is missing")
    lengths = Counter()
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                fail(f"{path} line {number} is not '<chain> <flop>'")
            lengths[int(fields[0])] += 1
    if sorted(lengths) != sorted(allowed):
        fail(f"{path} holds chains {sorted(lengths)}, expected {sorted(allowed)}")
    return dict(lengths)


def expected_lengths(arguments):
    tile = read_chain_file(arguments.tile_chains, range(TILE_CHAINS))
    if arguments.level == "tile":
        return tile

    # Top chain 4L+c passes straight through chain c of tile L.
    top = read_chain_file(arguments.top_chains, list(TOP_CORE_CHAINS) + [TOP_FABRIC_CHAIN])
    lengths = {}
    for line in range(LINES):
        for chain in range(TILE_CHAINS):
            lengths[TILE_CHAINS * line + chain] = tile[chain]
    lengths.update(top)
    return lengths


def build_stimulus(chains, run):
    """Per chain: a run of 0, a run of 1, a 0011 pattern and a final run of 0.

    The first 1 measures the length. The run of 1 is one cycle longer for
    each chain number, and the 0011 pattern starts at a phase of its own,
    so two chains wired to each other's ports mismatch."""
    sequences = []
    for chain in range(chains):
        walking = [(index + chain) // 2 % 2 for index in range(run)]
        sequence = [0] * run + [1] * (run + chain) + walking + [0] * (run + chains - chain)
        sequences.append(sequence)
    return sequences


def simulate(arguments, sequences, chains):
    cycles = len(sequences[0])
    stimulus_path = os.path.join(arguments.work, "stimulus.txt")
    observed_path = os.path.join(arguments.work, "observed.txt")
    program = os.path.join(arguments.work, "scan_shift.vvp")

    with open(stimulus_path, "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(sequences[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    compile_command = ["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb"]
    if arguments.level == "top":
        compile_command.append("-DSCAN_TOP")
    compile_command += [arguments.bench] + arguments.sources
    run_command = ["vvp", "-n", program, f"+cycles={cycles}",
                   f"+stimulus={stimulus_path}", f"+observed={observed_path}"]

    log_path = os.path.join(arguments.work, "scan_shift.log")
    with open(log_path, "w") as log:
        for command in (compile_command, run_command):
            log.write(" ".join(command) + "\n")
            log.flush()
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                fail(f"{command[0]} ran past {arguments.timeout} s (log {log_path})")
            if result.returncode != 0:
                fail(f"{command[0]} exited with {result.returncode} (log {log_path})")

    if not os.path.isfile(observed_path):
        fail(f"the simulation wrote no {observed_path}")
    with open(observed_path) as observed_file:
        rows = [line.strip() for line in observed_file if line.strip()]
    if len(rows) != cycles or any(len(row) != chains for row in rows):
        fail(f"{observed_path} holds {len(rows)} rows, expected {cycles} of {chains} bits")

    # Rows print scan_out[chains-1] first.
    return [[row[chains - 1 - chain] for row in rows] for chain in range(chains)]


def check_chain(chain, sequence, observed, length, run):
    """Row t holds the bit that entered at cycle t - length + 1."""
    ones = [cycle for cycle, bit in enumerate(observed) if bit == "1"]
    measured = ones[0] - run + 1 if ones else None

    compared = unknown = mismatched = 0
    for cycle in range(length - 1, len(observed)):
        bit = observed[cycle]
        compared += 1
        if bit not in "01":
            unknown += 1
        elif int(bit) != sequence[cycle - length + 1]:
            mismatched += 1

    passed = measured == length and unknown == 0 and mismatched == 0 and compared > 3 * run
    shown = "none" if measured is None else str(measured)
    print(f"chain {chain:2d}: measured {shown:>5}, chain file {length:5d}, "
          f"{compared:5d} bits compared, {mismatched} mismatched, {unknown} unknown: "
          f"{'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain.")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--top-chains")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    for source in [arguments.bench] + arguments.sources:
        if not os.path.isfile(source):
            fail(f"{source} is missing")
    os.makedirs(arguments.work, exist_ok=True)

    lengths = expected_lengths(arguments)
    chains = len(lengths)
    run = max(lengths.values()) + MARGIN
    sequences = build_stimulus(chains, run)
    observed = simulate(arguments, sequences, chains)

    passed = [check_chain(chain, sequences[chain], observed[chain], lengths[chain], run)
              for chain in range(chains)]
    failed = passed.count(False)
    flops = sum(lengths.values())
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"scan-shift {arguments.level}: {chains} chains, {flops} flops, "
          f"{len(sequences[0])} shift cycles, {failed} of {chains} chains failed: {verdict}")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
