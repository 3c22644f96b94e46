#!/usr/bin/env bash
# usage: tests/sim/reset_x.sh [bench], or NETLIST=final.v tests/sim/reset_x.sh [bench]
set -euo pipefail
cd "$(dirname "$0")/../.."

bench=${1:-tb/spc_reset_x_tb.sv}
work=build/sim/reset_x${NETLIST:+_netlist}
mkdir -p "$work"

for tool in iverilog vvp python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "reset_x: FAIL, $tool not found"
        exit 1
    fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/verilog" ]; then
    echo "reset_x: FAIL, FLOW_HOME does not point at the kit"
    exit 1
fi
kit=$FLOW_HOME/platforms/asap7/verilog

# kit macro models, copied without their specify blocks, which Icarus cannot parse
models=()
for macro in fakeram_256x128 fakeram7_256x32; do
    if [ -f "$kit/$macro.v" ]; then
        sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$kit/$macro.v" > "$work/$macro.v"
        models+=("$work/$macro.v")
    elif [ -f "$kit/$macro.sv" ]; then
        models+=("$kit/$macro.sv")
    else
        echo "reset_x: FAIL, no model of $macro in the kit"
        exit 1
    fi
done
models+=(tb/models/*.v tb/models/*.sv)

if [ -n "${NETLIST:-}" ]; then
    if [ ! -f "$NETLIST" ]; then
        echo "reset_x: FAIL, no netlist at $NETLIST"
        exit 1
    fi
    tests/sim/cell_models.sh "$work/cells.v"
    design=("$NETLIST" "$work/cells.v")
else
    mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

iverilog -g2012 -o "$work/spc_reset_x.vvp" -s spc_reset_x_tb "${design[@]}" "${models[@]}" "$bench" \
    > "$work/compile.log" 2>&1 || {
    grep -v "sorry" "$work/compile.log" | tail -20
    echo "reset_x: FAIL, compile error"
    exit 1
}

# the bench ends itself after about 250 clk cycles
set +e
timeout 300 vvp -n "$work/spc_reset_x.vvp" > "$work/reset_x.log" 2>&1
status=$?
set -e
grep "reset_x:" "$work/reset_x.log" || true
verdict=$(grep "reset_x:" "$work/reset_x.log" | tail -1)
if [ $status -ne 0 ] || [[ "$verdict" != "reset_x: PASS"* ]] || grep -q "reset_x: FAIL" "$work/reset_x.log"; then
    echo "reset_x: FAIL (vvp status $status, log $work/reset_x.log)"
    exit 1
fi
