#!/bin/sh
# ==============================================================================
# xcheck.sh    Four-state run of the top RTL in poppy
# ==============================================================================

# Arguments: work folder, and folders that stand in for rtl/ and tb/ (rtl and
# tb if none).
set -u
work=${1:?work folder}
rtl=${2:-rtl}
bench=${3:-tb}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# Sources
python3 -c 'import json, sys; print("\n".join(json.load(open("design.json"))["files"]))' |
    sed "s|^rtl/|$rtl/|" > "$work/files.f" || { echo "FAIL xcheck: no source list"; exit 1; }
for file in tb/models/sg13g2_slgcp_1.v "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$bench/fse_xcheck_tb.sv"; do
    echo "$file" >> "$work/files.f"
done
while read -r file; do
    test -f "$file" || { echo "FAIL xcheck: missing source $file"; exit 1; }
done < "$work/files.f"

# Run
status=0
poppy sim --timescale 1ns/1ps -D FUNCTIONAL -f "$work/files.f" --top fse_xcheck_tb --seed 1 --threads 4 \
    > "$work/run.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL) ' "$work/run.log"
if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS$' "$work/run.log"; then
    grep -E 'ERROR|Error|error:' "$work/run.log" | head -10
    echo "FAIL xcheck: control outputs of fse_top not known after reset (exit $status, $work/run.log)"
    exit 1
fi
echo "PASS xcheck: control outputs of fse_top known after reset"
