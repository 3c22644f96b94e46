#!/usr/bin/env bash
# usage: tests/sim/cell_models.sh OUTPUT
set -euo pipefail

output=$1
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/lib/NLDM" ]; then
    echo "cell_models: FAIL, FLOW_HOME does not point at the kit"
    exit 1
fi
if ! command -v yosys >/dev/null; then
    echo "cell_models: FAIL, yosys not found"
    exit 1
fi
lib=$FLOW_HOME/platforms/asap7/lib/NLDM

# The kit's Verilog models name only RVT cells, so the models are taken from the
# functions in the slow Liberty of both threshold voltages. Yosys leaves out the
# clock gate, whose LVT model is in tb/models and gives the SLVT one here.
script=""
for group in AO INVBUF OA SEQ SIMPLE; do
    for flavour in LVT SLVT; do
        files=("$lib"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*)
        if [ ${#files[@]} -ne 1 ] || [ ! -f "${files[0]}" ]; then
            echo "cell_models: FAIL, ${#files[@]} liberty files for $group $flavour"
            exit 1
        fi
        script+="read_liberty -ignore_miss_func ${files[0]}; "
    done
done
mkdir -p "$(dirname "$output")"
yosys -q -p "${script}write_verilog -noattr $output" > "$output.log" 2>&1 || {
    tail -5 "$output.log"
    echo "cell_models: FAIL, yosys could not write the models"
    exit 1
}
sed 's/\bICGx1_ASAP7_75t_L\b/ICGx1_ASAP7_75t_SL/' "$(dirname "$0")/../../tb/models/ICGx1_ASAP7_75t_L.v" >> "$output"
