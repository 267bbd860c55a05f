#!/bin/bash
# Seeded bad gate enables

set -u -o pipefail
cd "$(dirname "$0")/.."
table=${1:-scripts/enable_seeds.txt}
build=${2:-build/verify/enable_seeds}
simulate=${SIMULATE:-tools/simulate.sh}
top=bdet_tb
bench=tb/bdet_tb.sv
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
start=$SECONDS

# Stop a short run long before the simulator script's own limit
export SIMULATION_TIMEOUT=${SIMULATION_TIMEOUT:-120}

fail() {
    echo "enable-seeds: FAIL: $1"
    exit 1
}

# Read the table, or apply the edits of one seed to a copy of rtl/
# "list TABLE" prints one line a seed (name, plusargs and message, split by tabs), and
# "apply TABLE NAME FOLDER" edits the copy of rtl/ in FOLDER.
seed_table() {
    python3 - "$@" <<'PYTHON'
import os
import re
import sys

def stop(message):
    print(f"enable-seeds:   {message}", file=sys.stderr)
    sys.exit(1)

def read_table(path):
    seeds = []
    seed = None
    edit = None
    with open(path) as table:
        lines = table.read().splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        field, _, value = text.partition(" ")
        value = value.strip()
        where = f"{path}:{number}"
        if field == "seed":
            if not re.fullmatch(r"[a-z0-9_]+", value) or value == "control":
                stop(f"{where}: seed name '{value}' must be lower-case words joined by _ and not control")
            if any(s["name"] == value for s in seeds):
                stop(f"{where}: seed {value} is named twice")
            seed = {"name": value, "edits": [], "run": None, "expect": None, "line": number}
            seeds.append(seed)
            edit = None
            continue
        if seed is None:
            stop(f"{where}: '{field}' before the first seed line")
        if field == "edit":
            match = re.fullmatch(r"(rtl/[A-Za-z0-9_]+\.sv)(?:\s+(\d+)\s+of\s+(\d+))?", value)
            if not match:
                stop(f"{where}: edit wants 'rtl/FILE.sv' or 'rtl/FILE.sv N of M', not '{value}'")
            index = int(match.group(2)) if match.group(2) else 1
            count = int(match.group(3)) if match.group(3) else 1
            if not 1 <= index <= count:
                stop(f"{where}: occurrence {index} of {count} is out of range")
            edit = {"file": match.group(1), "index": index, "count": count, "from": None, "to": None, "line": number}
            seed["edits"].append(edit)
        elif field in ("from", "to"):
            if edit is None or edit[field] is not None:
                stop(f"{where}: '{field}' without its own edit line")
            if not value:
                stop(f"{where}: '{field}' has no text")
            edit[field] = value
        elif field in ("run", "expect"):
            if seed[field] is not None:
                stop(f"{where}: seed {seed['name']} has a second '{field}' line")
            if not value or "\t" in value:
                stop(f"{where}: '{field}' needs one line of text without tabs")
            seed[field] = value
        else:
            stop(f"{where}: unknown field '{field}'")
    if not seeds:
        stop(f"{path} holds no seed")
    for seed in seeds:
        where = f"{path}:{seed['line']}: seed {seed['name']}"
        if not seed["edits"]:
            stop(f"{where} has no edit")
        for edit in seed["edits"]:
            if edit["from"] is None or edit["to"] is None:
                stop(f"{path}:{edit['line']}: edit needs a from line and a to line")
            if edit["from"] == edit["to"]:
                stop(f"{path}:{edit['line']}: the replacement equals the original text")
        if seed["run"] is None or seed["expect"] is None:
            stop(f"{where} needs a run line and an expect line")
    return seeds

def apply(seed, folder):
    for edit in seed["edits"]:
        path = os.path.join(folder, edit["file"])
        if not os.path.isfile(path):
            stop(f"seed {seed['name']}: missing {edit['file']}")
        with open(path) as source:
            text = source.read()
        found = text.count(edit["from"])
        if found != edit["count"]:
            stop(f"seed {seed['name']}: '{edit['from']}' occurs {found} times in {edit['file']}, not {edit['count']}")
        position = -1
        for _ in range(edit["index"]):
            position = text.index(edit["from"], position + 1)
        text = text[:position] + edit["to"] + text[position + len(edit["from"]):]
        with open(path, "w") as source:
            source.write(text)
        line = text.count("\n", 0, position) + 1
        print(f"enable-seeds:   {edit['file']}:{line}: {edit['from']}  ->  {edit['to']}")

seeds = read_table(sys.argv[2])
if sys.argv[1] == "list":
    for seed in seeds:
        print(f"{seed['name']}\t{seed['run']}\t{seed['expect']}")
else:
    apply(next(s for s in seeds if s["name"] == sys.argv[3]), sys.argv[4])
PYTHON
}

# Copy rtl/ and write the file list of the copy
# The RTL goes in design.json's order, after the kit models and before the testbench.
prepare() {
    local folder=$1
    rm -rf "$folder"
    mkdir -p "$folder" || return 1
    cp -r rtl "$folder/rtl" || return 1
    {
        echo "+define+FUNCTIONAL"
        echo "+define+UNIT_DELAY="
        printf '%s\n' "${models[@]}"
        echo "-v $cells"
        for file in $rtl_files; do
            echo "$folder/$file"
        done
        echo "$bench"
    } > "$folder/files.f"
}

# Print a log from the start of the first case
in_cases() {
    awk '/^case [A-Za-z0-9_]*: [0-9]* descriptors expected/ { found = 1 } found' "$1" 2> /dev/null
}

# Run the testbench on a prepared copy and count the lines that hold a message
# A seed counts only messages from its first case on, so that its fault must show in traffic and
# not only while reset holds the design. The log is removed once counted, as the SRAM models
# write a line for every access, and run.out keeps 1000 lines.
simulate_copy() {
    local folder=$1
    local patterns=$2
    shift 2
    "$simulate" "$folder/run.log" "$folder/files.f" "$top" "$@" +period_ns=12.5 < /dev/null > "$folder/run.out" 2>&1
    status=$?
    started=$(grep -c "^case [A-Za-z0-9_]*: [0-9]* descriptors expected" "$folder/run.log" 2> /dev/null)
    verdict=$(grep -m 1 -E "^BENCH (PASS|FAIL)" "$folder/run.log" 2> /dev/null)
    seen_all=$(grep -F -c -f "$patterns" "$folder/run.log" 2> /dev/null)
    seen=$(in_cases "$folder/run.log" | grep -F -c -f "$patterns")
    first=$(in_cases "$folder/run.log" | grep -F -m 1 -A 1 -f "$patterns")
    started=${started:-0}
    seen_all=${seen_all:-0}
    seen=${seen:-0}
    rm -f "$folder/run.log"
    sed -i '1001,$d' "$folder/run.out"
}

# Check the sources
[ -f "$table" ] || fail "missing $table"
[ -x "$simulate" ] || fail "missing $simulate"
[ -f "$bench" ] || fail "missing $bench"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the file list of design.json"
models=(
    "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
    "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    "$kit/sky130_fd_sc_hd/verilog/primitives.v"
)
cells="$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
for file in "${models[@]}" "$cells" $rtl_files; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build" || fail "cannot make $build"
seed_table list "$table" > "$build/seeds.tsv" || fail "cannot read $table"
count=$(wc -l < "$build/seeds.tsv")
cut -f 3 "$build/seeds.tsv" | sort -u > "$build/messages.txt"
cut -f 2 "$build/seeds.tsv" | sort -u > "$build/runs.txt"
echo "enable-seeds: $count seeds from $table, $(wc -l < "$build/messages.txt") distinct messages, $(wc -l < "$build/runs.txt") distinct runs"

# Run the unseeded copy, which must pass without a gate message
control=0
while read -r plusargs; do
    control=$((control + 1))
    folder=$build/control/run$control
    run_start=$SECONDS
    prepare "$folder" || fail "cannot copy rtl/ to $folder"
    simulate_copy "$folder" "$build/messages.txt" $plusargs
    [ "$status" -ne 124 ] || fail "control $plusargs timed out after $SIMULATION_TIMEOUT s, see $folder/run.out"
    [ "$started" -gt 0 ] || fail "control $plusargs started no case (status $status), see $folder/run.out"
    if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ "$seen_all" -ne 0 ]; then
        fail "control $plusargs ended with status $status, '${verdict:-no verdict}' and $seen_all gate messages, see $folder/run.out"
    fi
    echo "enable-seeds: control $plusargs: BENCH PASS, no gate message ($((SECONDS - run_start)) s)"
done < "$build/runs.txt"

# Run each seed in its own copy
# Seeds run one at a time, because the simulator script already takes 4 threads.
caught=0
missed=()
index=0
while IFS=$'\t' read -r name plusargs message; do
    index=$((index + 1))
    folder=$build/$name
    run_start=$SECONDS
    echo "enable-seeds: [$index/$count] $name"
    if ! prepare "$folder"; then
        echo "enable-seeds:   NOT CAUGHT: cannot copy rtl/ to $folder"
        missed+=("$name")
        continue
    fi
    if ! seed_table apply "$table" "$name" "$folder"; then
        echo "enable-seeds:   NOT CAUGHT: the edit could not be applied as stated"
        missed+=("$name")
        continue
    fi
    echo "$message" > "$folder/message.txt"
    simulate_copy "$folder" "$folder/message.txt" $plusargs
    if [ "$status" -eq 124 ]; then
        result="NOT CAUGHT: timed out after $SIMULATION_TIMEOUT s"
    elif [ "$started" -eq 0 ]; then
        result="NOT CAUGHT: the testbench started no case (status $status)"
    elif [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
        result="NOT CAUGHT: the run passed, with the message $seen_all times"
    elif [ "$seen" -eq 0 ]; then
        result="NOT CAUGHT: the run failed (status $status, '${verdict:-no verdict}'), message $seen_all times before the first case and never after"
    else
        result="caught, status $status, message $seen times in the cases and $((seen_all - seen)) before"
        echo "$first" | sed 's/^ */enable-seeds:     /'
        caught=$((caught + 1))
    fi
    echo "enable-seeds:   $result ($((SECONDS - run_start)) s)"
    [[ $result == caught* ]] || missed+=("$name")
done < "$build/seeds.tsv"

# Summarize
if [ "${#missed[@]}" -ne 0 ]; then
    fail "$caught of $count seeds caught, not caught: ${missed[*]} ($((SECONDS - start)) s)"
fi
echo "enable-seeds: PASS, $count of $count seeds caught, control passed ($((SECONDS - start)) s)"
