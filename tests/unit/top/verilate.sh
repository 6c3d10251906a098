#!/bin/sh
# ==========================================================================
# verilate.sh
# Top unit tests built and run in Verilator
# ==========================================================================

set -e
here=$(cd "$(dirname "$0")" && pwd)
build=${1:-build/unit_top/verilator}
seed=${2:-1}

mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module ame_top_tb -Mdir "$build" \
    -F "$here/files.f" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
"$build/Vame_top_tb" +verilator+seed+"$seed" > "$build/sim.log" 2>&1 || { tail -20 "$build/sim.log"; exit 1; }
grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/sim.log" | tail -1
