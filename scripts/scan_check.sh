#!/bin/bash
# Scan shift check of the placed netlist

set -u -o pipefail
cd "$(dirname "$0")/.."
netlist=${1:-build/flow/place.v}
build=${2:-build/verify/scan}
simulate=${SIMULATE:-tools/simulate.sh}
top=bdet_scan_tb
bench=tb/bdet_scan_tb.sv
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref

fail() {
    echo "scan: FAIL: $1"
    exit 1
}

# Take a copy of the netlist, which the layout flow may rewrite meanwhile
[ -s "$netlist" ] || fail "missing $netlist (make place writes it)"
mkdir -p "$build" || fail "cannot make $build"
cp "$netlist" "$build/netlist.v" || fail "cannot copy $netlist"
echo "scan: netlist $netlist of $(date -r "$netlist" '+%Y-%m-%d %H:%M')"

# Trace the chains
# A fault found here does not stop the run, so that the simulation reports it too.
rm -f "$build/lengths.txt"
python3 scripts/scan_chains.py "$build/netlist.v" --lengths "$build/lengths.txt"
traced=$?
[ -s "$build/lengths.txt" ] || fail "the chain trace wrote no lengths"
[ "$(wc -l < "$build/lengths.txt")" -eq 9 ] || fail "the chain trace found $(wc -l < "$build/lengths.txt") chains, not 9"

# Collect the sources
models=(
    "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
    "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    "$kit/sky130_fd_sc_hd/verilog/primitives.v"
)
cells="$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
for file in "${models[@]}" "$cells" "$bench"; do
    [ -f "$file" ] || fail "missing $file"
done
{
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    printf '%s\n' "${models[@]}"
    echo "-v $cells"
    echo "$build/netlist.v"
    echo "$bench"
} > "$build/files.f"

# Shift the pattern
lengths=$(awk '{ printf "+length%d=%d ", NR - 1, $1 }' "$build/lengths.txt")
rm -f "$build/scan.log"
"$simulate" "$build/scan.log" "$build/files.f" "$top" $lengths +seed=${SCAN_SEED:-1}
status=$?
[ "$status" -ne 124 ] || fail "the simulation timed out"

# Read the verdict
verdict=$(grep -E '^SCAN (PASS|FAIL) ' "$build/scan.log" | tail -1)
checked=$(grep -c '^scan: chain [0-9]*: expected ' "$build/scan.log")
[ -n "$verdict" ] || fail "the simulation ended with status $status and no verdict, see $build/scan.log"
[ "$checked" -eq 9 ] || fail "the simulation reported $checked of 9 chains, see $build/scan.log"
if [ "$status" -eq 0 ] && [ "$traced" -eq 0 ] && [[ $verdict == "SCAN PASS "* ]]; then
    echo "scan: PASS, ${verdict#SCAN PASS }, lengths $(paste -sd' ' "$build/lengths.txt")"
    exit 0
fi
fail "$verdict, chain trace status $traced, simulation status $status, see $build/scan.log"
