#!/bin/sh
# ==============================================================================
# fse_viterbi_run.sh
# Forward pass and traceback unit runs in the simulator
# ==============================================================================

# Arguments: the STATE_UNITS values to run, 2 3 4 5 8 if none are given.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/unit/fse_viterbi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
units=${*:-2 3 4 5 8}

mkdir -p "$work"
python3 "$root/tb/unit/fse_viterbi_cases.py" "$work/cases"

for u in $units; do
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module fse_viterbi_tb -GSTATE_UNITS="$u" -Mdir "$work/obj_$u" \
    "$root/tb/unit/fse_viterbi_tb.sv" \
    "$root/rtl/fse_viterbi.sv" "$root/rtl/fse_state_unit.sv" "$root/rtl/fse_traceback.sv" \
    "$root/rtl/fse_sram_256x64.sv" "$root/rtl/fse_clock_gate.sv" "$root/tb/models/sg13g2_slgcp_1.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$work/build_$u.log" 2>&1 || { tail -20 "$work/build_$u.log"; exit 1; }
  "$work/obj_$u/Vfse_viterbi_tb" +cases="$work/cases" +verilator+seed+1
done
