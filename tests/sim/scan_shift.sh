#!/usr/bin/env bash
# usage: NETLIST=final.v CHAINS=scan_chains.txt tests/sim/scan_shift.sh
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${SIM_WORK:-build/sim/scan_shift}
mkdir -p "$work"

for tool in iverilog vvp; do
    if ! command -v "$tool" >/dev/null; then
        echo "scan_shift: FAIL, $tool not found"
        exit 1
    fi
done
for file in "${NETLIST:-}" "${CHAINS:-}"; do
    if [ -z "$file" ] || [ ! -f "$file" ]; then
        echo "scan_shift: FAIL, NETLIST and CHAINS must name the netlist and the chain listing"
        exit 1
    fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/verilog" ]; then
    echo "scan_shift: FAIL, FLOW_HOME does not point at the kit"
    exit 1
fi
kit=$FLOW_HOME/platforms/asap7/verilog

tests/sim/cell_models.sh "$work/cells.v"

# kit macro models, copied without their specify blocks, which Icarus cannot parse
models=("$work/cells.v")
for macro in fakeram_256x128 fakeram7_256x32; do
    sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$kit/$macro.v" > "$work/$macro.v"
    models+=("$work/$macro.v")
done
models+=(tb/models/*.v tb/models/*.sv)

# one length a chain, from the order the flow stitched
lengths=$(awk 'NF != 2 { bad = 1 } { count[$1]++ } END { if (bad) exit 1; for (chain in count) printf "+length%d=%d ", chain, count[chain] }' "$CHAINS") || {
    echo "scan_shift: FAIL, cannot read $CHAINS"
    exit 1
}
chains=$(wc -w <<< "$lengths")

iverilog -g2012 -o "$work/spc_scan.vvp" -s spc_scan_tb "${models[@]}" "$NETLIST" tb/spc_scan_tb.sv \
    > "$work/compile.log" 2>&1 || {
    grep -v "sorry" "$work/compile.log" | tail -20
    echo "scan_shift: FAIL, compile error"
    exit 1
}

set +e
timeout 600 vvp -n "$work/spc_scan.vvp" $lengths > "$work/scan_shift.log" 2>&1
status=$?
set -e
grep "^scan_shift:" "$work/scan_shift.log" || true
passed=$(grep -c "^scan_shift: PASS chain" "$work/scan_shift.log" || true)
if [ $status -ne 0 ] || [ "$chains" -ne 8 ] || [ "$passed" -ne 8 ] || grep -q "^scan_shift: FAIL" "$work/scan_shift.log"; then
    echo "scan_shift: FAIL, $passed of 8 chains shift through ($chains in $CHAINS, vvp status $status, log $work/scan_shift.log)"
    exit 1
fi
echo "scan_shift: all 8 chains shift through, netlist $NETLIST"
