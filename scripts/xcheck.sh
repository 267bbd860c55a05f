#!/bin/bash
# Four-state reset check of the RTL

set -u -o pipefail
cd "$(dirname "$0")/.."

# Take the RTL from rtl/ or from a changed copy in the same layout
rtl_folder=${1:-rtl}
build=${2:-build/verify/xcheck}
simulate=${SIMULATE:-tools/simulate.sh}
top=bdet_xcheck_tb
bench=tb/bdet_xcheck_tb.sv
case_path=tests/cases/reset_base
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref

fail() {
    echo "xcheck: FAIL: $1"
    exit 1
}

# Collect the sources
mkdir -p "$build" || fail "cannot make $build"
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the file list of design.json"
models=(
    "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
    "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    "$kit/sky130_fd_sc_hd/verilog/primitives.v"
)
cells="$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
{
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    for file in "${models[@]}"; do
        echo "$file"
    done
    echo "-v $cells"
    for file in $rtl_files; do
        echo "$rtl_folder/${file#rtl/}"
    done
    echo "$bench"
} > "$build/files.f"
for file in "${models[@]}" "$cells" $(grep -v '^[-+]' "$build/files.f") "$case_path.stim.hex" "$case_path.expect.hex"; do
    [ -f "$file" ] || fail "missing $file"
done
echo "xcheck: $(grep -c "^$rtl_folder/" "$build/files.f") RTL files from $rtl_folder, kit models from $kit, case $case_path"

# Run the bench
rm -f "$build/xcheck.log"
"$simulate" "$build/xcheck.log" "$build/files.f" "$top" "+case=$case_path"
status=$?
[ "$status" -ne 124 ] || fail "the simulation timed out"

# Read the verdict
verdict=$(grep -E '^XCHECK (PASS|FAIL) ' "$build/xcheck.log" | tail -1)
unknown=$(grep -c 'xcheck: .* is [01xz]*[xz][01xz]* at ' "$build/xcheck.log")
if [ "$status" -eq 0 ] && [[ $verdict == "XCHECK PASS "* ]]; then
    echo "xcheck: PASS, ${verdict#XCHECK PASS }"
    exit 0
fi
[ -n "$verdict" ] || fail "the simulation ended with status $status and no verdict, see $build/xcheck.log"
fail "$verdict, $unknown unknown values reported, simulation status $status, see $build/xcheck.log"
