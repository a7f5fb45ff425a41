#!/usr/bin/env bash
# ============================================================================
# check_synth_folder.sh : tile netlist independent of the checkout's folder
# ============================================================================
# Synthesizes the tile from two copies of the checkout, in folders of
# different names and lengths, and fails unless both netlists are the same
# byte for byte and neither names its folder. Extra arguments go to the
# flow's make call of both copies.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${CHECK_WORK:-$root/build/synth_folders}
threads=${CHECK_THREADS:-2}
rm -rf "$work"
mkdir -p "$work"

# tracked files, with their content in the working tree
copies=("$work/a" "$work/second_checkout_of_the_project")
for copy in "${copies[@]}"; do
    mkdir -p "$copy"
    git -C "$root" ls-files -z | rsync -a --from0 --files-from=- "$root/" "$copy/"
done

status=0
netlists=()
for copy in "${copies[@]}"; do
    log=$work/$(basename "$copy").log
    if ! make --no-print-directory -C "$copy" -f "$FLOW_HOME/Makefile" \
            DESIGN_CONFIG="$copy/flow/xtc_tile/config.mk" WORK_HOME="$copy/build/xtc_tile" \
            NUM_CORES="$threads" "$@" synth > "$log" 2>&1; then
        echo "FAIL  synthesis in $copy, see $log"
        exit 1
    fi
    netlist=$copy/build/xtc_tile/results/ihp-sg13g2/xtc_tile/base/1_2_yosys.v
    if [ ! -s "$netlist" ]; then
        echo "FAIL  no netlist $netlist"
        exit 1
    fi
    netlists+=("$netlist")
    hits=$(grep -c -F "$copy" "$netlist" || true)
    if [ "$hits" -ne 0 ]; then
        echo "FAIL  $hits lines of $netlist name its folder $copy"
        grep -m 3 -F "$copy" "$netlist" | cut -c1-160
        status=1
    fi
done

if cmp -s "${netlists[0]}" "${netlists[1]}"; then
    echo "same  ${netlists[0]#$work/} and ${netlists[1]#$work/} ($(wc -l < "${netlists[0]}") lines)"
else
    echo "FAIL  the netlists differ in $(diff "${netlists[0]}" "${netlists[1]}" | grep -c '^<') lines"
    status=1
fi

if [ $status -ne 0 ]; then
    echo "check_synth_folder: failed"
    exit 1
fi
echo "check_synth_folder: clean"
