#!/usr/bin/env bash
# ------------------------------------------------------------------
# xcheck.sh   Four-state Icarus run of the control outputs
# ------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# The kit's SRAM models OR each write into the old word, so writes are made
# plain, and their specify blocks, which Icarus cannot read, are dropped
for macro in fakeram_256x128 fakeram_256x64; do
    sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
        -e '/^ *specify/,/^ *endspecify/d' \
        "$platform/verilog/$macro.v" > "$out/$macro.v"
    grep -q "mem\[addr_in\] <= wd_in;" "$out/$macro.v" || { echo "XCHECK FAIL: $macro model not recognised"; exit 1; }
done

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
iverilog -g2012 -o "$out/xcheck.vvp" -s sie_xcheck_tb \
    tests/xcheck/icg_model.v \
    "$out/fakeram_256x128.v" "$out/fakeram_256x64.v" \
    $files tests/xcheck/sie_xcheck_tb.sv > "$out/compile.log" 2>&1 \
    || { tail -20 "$out/compile.log"; echo "XCHECK FAIL: compile"; exit 1; }

vvp -n "$out/xcheck.vvp" "$@" > "$out/run.log" 2>&1 || true
tail -3 "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
