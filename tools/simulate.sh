#!/bin/bash
# Four-state simulation with Poppy

set -u -o pipefail
if [ $# -lt 3 ]; then
    echo "simulate: usage: tools/simulate.sh LOG FILELIST TOP [PLUSARG ...]"
    exit 2
fi
log=$1
filelist=$2
top=$3
shift 3
limit=${SIMULATION_TIMEOUT:-300}

if ! command -v poppy > /dev/null; then
    echo "simulate: poppy is not on PATH"
    exit 2
fi
echo "simulate: $(poppy --version), top $top, time limit $limit s"

# Filter the OpenRAM models' lines, which come on every access
timeout "$limit" poppy sim -f "$filelist" --top "$top" --timescale 1ns/1ps --threads 4 "$@" 2>&1 \
    | tee "$log" | grep --line-buffered -v -E '^ *[0-9]+ (Reading|Writing) |Writing and reading addr'
status=${PIPESTATUS[0]}
if [ "$status" -eq 124 ]; then
    echo "simulate: stopped after $limit s"
fi
exit "$status"
