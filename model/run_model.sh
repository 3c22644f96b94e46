#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
mkdir -p "$out"

verilator --binary -j 2 --top-module spc_model_check -Mdir "$out/obj" \
    "$root/model/spc_model_pkg.sv" "$root/model/spc_model_check.sv"

# a crash, a time-out or a missing PASS line is a failure
status=0
timeout 300 "$out/obj/Vspc_model_check" > "$out/spc_model_check.log" 2>&1 || status=$?
cat "$out/spc_model_check.log"
[ "$status" -eq 0 ]
grep -q '^PASS spc_model_check' "$out/spc_model_check.log"
