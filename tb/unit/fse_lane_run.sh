#!/bin/sh
# ==============================================================================
# fse_lane_run.sh
# Lane unit runs in the simulator
# ==============================================================================

# Arguments: the STATE_UNITS values to run, 4 and 8 if none are given.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/unit/fse_lane
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
units=${*:-4 8}

mkdir -p "$work"
python3 "$root/tb/unit/fse_lane_case.py" "$work/smoke" --scenario smoke
python3 "$root/tb/unit/fse_lane_case.py" "$work/stress" --scenario stress

for u in $units; do
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-initial unique --x-assign unique \
    --top-module fse_lane_tb -GSTATE_UNITS="$u" -Mdir "$work/obj_$u" \
    "$root/tb/unit/fse_lane_tb.sv" \
    "$root/rtl/fse_lane.sv" "$root/rtl/fse_col_seq.sv" "$root/rtl/fse_sample_eval.sv" \
    "$root/rtl/fse_cost_image.sv" "$root/rtl/fse_viterbi.sv" "$root/rtl/fse_state_unit.sv" \
    "$root/rtl/fse_traceback.sv" "$root/rtl/fse_sram_512x64.sv" "$root/rtl/fse_sram_256x64.sv" \
    "$root/rtl/fse_clock_gate.sv" "$root/rtl/fse_reset_sync.sv" "$root/tb/models/sg13g2_slgcp_1.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$work/build_$u.log" 2>&1 || { tail -20 "$work/build_$u.log"; exit 1; }

  # The stress case also acknowledges records late and tries a memory-test
  # access in the cycle the test enable falls.
  "$work/obj_$u/Vfse_lane_tb" +case="$work/smoke" +verilator+rand+reset+2 +verilator+seed+1
  "$work/obj_$u/Vfse_lane_tb" +case="$work/stress" +ackdelay=3 +bist_eager +verilator+rand+reset+2 +verilator+seed+2
done
