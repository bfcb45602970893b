#!/usr/bin/env bash
# Runs the reference model tests: tests/model/run.sh [pytest options]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=build/model-py
mkdir -p "$out"
export PYTHONPYCACHEPREFIX=$out/pycache

python3 -m pytest -q -o cache_dir="$out/pytest-cache" --junitxml="$out/results.xml" tests/model "$@"
