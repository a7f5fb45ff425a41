#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py : the kit's antenna deck with diodes counted where they stand
# ============================================================================
"""antenna_strict.py --gds GDS --top CELL --out DIR [--limit 200] [--stand 220]

Writes a stricter copy of the kit's antenna deck, as the IHP notes of the
sign-off command give it: a diode counts only on the net where it stands,
not on a driver that only a higher metal joins. Runs it in KLayout on the
GDS and lists the gates that it flags, with their cumulative ratio.

Exits 1 when a ratio exceeds --stand (a ratio up to 220 against the limit
of 200 may stand), and when the deck cannot be written, run or read.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET


def fail(message):
    print(f"FAIL  {message}")
    print("antenna_strict: 1 failure(s)")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--stand", type=float, default=220.0)
    args = parser.parse_args()

    decks = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    source = os.path.join(decks, "antenna.drc")
    if not os.path.isfile(source) or not os.path.isfile(args.gds):
        return fail(f"missing {source if not os.path.isfile(source) else args.gds}")
    with open(source) as handle:
        deck = handle.read()
    # the three edits of the IHP notes
    edits = [
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        (r"\{ var =>", '{ "d" => diode, var =>'),
        (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
        (r"(?m)^ *script_dir = .*$", f"script_dir = '{decks}'"),
    ]
    for pattern, replacement in edits:
        deck, count = re.subn(pattern, replacement, deck)
        if count == 0:
            return fail(f"the kit's antenna deck no longer holds /{pattern}/; the strict copy cannot be made")
    # The deck names its report relative to the GDS's folder.
    args.out = os.path.abspath(args.out)
    args.gds = os.path.abspath(args.gds)
    os.makedirs(args.out, exist_ok=True)
    strict = os.path.join(args.out, "strict_antenna.drc")
    report = os.path.join(args.out, "strict_antenna.lyrdb")
    with open(strict, "w") as handle:
        handle.write(deck)
    if os.path.exists(report):
        os.remove(report)
    run = subprocess.run(["klayout", "-b", "-r", strict, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
                          "-rd", f"report={report}"], capture_output=True, text=True)
    with open(os.path.join(args.out, "strict_antenna.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.isfile(report):
        return fail(f"klayout ended with {run.returncode} and no report; see {args.out}/strict_antenna.log")

    try:
        items = ET.parse(report).getroot().find("items")
    except ET.ParseError as error:
        return fail(f"{report} not read: {error}")
    gates = {}
    for item in items if items is not None else []:
        category = item.findtext("category", "").strip("'")
        polygon = None
        ratio = None
        for value in item.find("values") if item.find("values") is not None else []:
            text = value.text or ""
            if text.startswith("polygon:"):
                polygon = text
            match = re.match(r"\[#sum_\w+\] float: ([0-9.eE+-]+)", text)
            if match:
                ratio = max(ratio or 0.0, float(match.group(1)))
        if polygon is None or ratio is None:
            return fail(f"an item of {category} has no gate polygon or no cumulative ratio")
        gates.setdefault(polygon, []).append((ratio, category))

    worst = sorted(((max(entries)[0], max(entries)[1], gate) for gate, entries in gates.items()), reverse=True)
    over = [entry for entry in worst if entry[0] > args.limit]
    beyond = [entry for entry in worst if entry[0] > args.stand]
    print(f"antenna_strict {args.top}: {len(worst)} gates flagged, {len(over)} over {args.limit:g}, "
          f"{len(beyond)} over {args.stand:g}, worst {worst[0][0] if worst else 0.0:.1f}")
    for ratio, category, gate in worst[:20]:
        print(f"  {ratio:8.1f}  {category:18s} {gate}")
    if beyond:
        print(f"FAIL  {len(beyond)} gates over {args.stand:g}")
        print("antenna_strict: 1 failure(s)")
        return 1
    print("antenna_strict: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
