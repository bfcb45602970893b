#!/usr/bin/env bash
# Build and run one unit testbench: tests/unit/run.sh <unit>
# Modules are found in rtl/ by file name, so each bench reads only the RTL it uses.
set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: $0 <unit>" >&2
    exit 2
fi
unit=$1

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

bench=tests/unit/${unit}_tb.sv
if [ ! -f "$bench" ]; then
    echo "missing $bench" >&2
    echo "BENCH FAIL"
    exit 1
fi
if [ -z "${PDK_ROOT:-}" ]; then
    echo "PDK_ROOT is not set" >&2
    echo "BENCH FAIL"
    exit 1
fi

build=build/unit/$unit
mkdir -p "$build"

verilator --binary --timing -j 2 --build-jobs 2 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module "${unit}_tb" \
    -Mdir "$build" -o "${unit}_tb" \
    -f tests/sim_models.f \
    -y rtl +libext+.sv \
    "$bench" \
    > "$build/build.log" 2>&1 || {
        tail -n 40 "$build/build.log" >&2
        echo "BENCH FAIL"
        exit 1
    }

log=$build/run.log
set +e
timeout 600 "$build/${unit}_tb" > "$log" 2>&1
status=$?
set -e
cat "$log"

if [ $status -ne 0 ]; then
    echo "simulation exited with status $status" >&2
    echo "BENCH FAIL"
    exit 1
fi
if [ "$(grep -c '^BENCH PASS$' "$log")" -ne 1 ] || grep -q '^BENCH FAIL' "$log"; then
    echo "BENCH FAIL"
    exit 1
fi
