#!/usr/bin/env python3
# ============================================================================
# power_summary.py : workload power of each level
# ============================================================================
"""power_summary.py DIR [DIR ...]

DIR is the output folder of a whole sign-off run (build/signoff/NAME).
Exits 1 when a folder has no passing power check or a figure is missing.
"""

import json
import os
import re
import sys

PARTS = ("internal_power_mw", "switching_power_mw", "leakage_power_mw")


def fail(message):
    print(f"FAIL  {message}")
    return 1


def summary(folder):
    with open(os.path.join(folder, "report.json")) as handle:
        report = json.load(handle)
    check = report["checks"]["power"]
    if check["status"] != "pass":
        raise ValueError(f"the power check says {check['status']}")
    figures = report["figures"]
    texts = {item["name"]: item["text"] for item in check["items"]}
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", texts.get("total", ""))
    if not match:
        raise ValueError(f"cannot parse the power total '{texts.get('total')}'")
    annotated = re.match(r"([0-9.]+) %", texts.get("annotated", ""))
    if not annotated:
        raise ValueError(f"cannot parse the annotation '{texts.get('annotated')}'")
    own = sum(float(figures[name]) for name in PARTS)
    return {
        "name": report["name"],
        "parts": [float(figures[name]) for name in PARTS],
        "blocks": float(figures["power_mw"]) - own,
        "total": float(figures["power_mw"]),
        "clock": float(figures["clock_power_mw"]),
        "run": match.group(1),
        "mode": match.group(2),
        "corner": match.group(3),
        "workload_us": float(figures["workload_ns"]) / 1000.0,
        "annotated": float(annotated.group(1)),
        "notes": check["notes"],
    }


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 1

    failures = 0
    rows = []
    for folder in sys.argv[1:]:
        try:
            rows.append((folder, summary(folder)))
        except (OSError, ValueError, KeyError, TypeError) as error:
            failures += fail(f"{folder}: {error}")

    # table
    header = (f"{'level':10s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'blocks':>8s} "
              f"{'total':>8s} {'clock':>7s}  {'corner':15s} {'mode':5s} activity")
    print(header)
    print("-" * len(header))
    for folder, row in rows:
        internal, switching, leakage = row["parts"]
        print(f"{row['name']:10s} {internal:9.3f} {switching:9.3f} {leakage:8.4f} {row['blocks']:8.3f} "
              f"{row['total']:8.3f} {row['clock']:7.3f}  {row['corner']:15s} {row['mode']:5s} "
              f"bench {row['run']} on the final netlist, {row['workload_us']:.1f} us, "
              f"{row['annotated']:.0f}% of pins annotated")
    print("(mW; blocks are hardened blocks counted with their own runs' power)")
    for folder, row in rows:
        print(f"{row['name']:10s} {folder}")
        for note in row["notes"]:
            print(f"{row['name']:10s} note: {note}")

    print(f"power_summary: {failures} failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
