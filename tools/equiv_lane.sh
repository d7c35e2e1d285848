#!/usr/bin/env bash
# ==============================================================================
# equiv_lane.sh    Placed lane proved equal to its RTL
# ==============================================================================
set -euo pipefail

# Arguments: the lane's build folder and a work folder, from the project root.
lane_build=$1
work=$2
budget_s=${EQUIV_BUDGET_S:-900}
threads=8

database=$lane_build/6_place.odb
stages=$lane_build/synth_new/synth_stages
for input in "$database" "$stages/hints.lec"; do
    if [[ ! -e $input ]]; then
        echo "equivalence: $input is missing"
        exit 1
    fi
done

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_libs=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libraries=(
    "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$sram_libs/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$sram_libs/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
)
lib_options=()
for library in "${libraries[@]}"; do
    lib_options+=(--lib "$library")
done
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("designs/fse_lane.json"))["files"]))')

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved work folder with its inputs in in/.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# ------------------------------------------------------------------------------
# Reference and netlist
# ------------------------------------------------------------------------------

gatesyn ref --top fse_lane --threads $threads \
    "${lib_options[@]}" \
    --remove-port scan_out \
    --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; echo "equivalence: no reference written"; exit 1; }

EQUIV_DATABASE=$database EQUIV_NETLIST=$work/in/net.v \
    laypnr -exit -no_init -no_splash -threads $threads -log "$work/netlist.log" tools/equiv_lane_netlist.tcl > /dev/null 2>&1 \
    || { tail -20 "$work/netlist.log"; echo "equivalence: no netlist written"; exit 1; }

cp -r "$stages" "$work/in/stages"

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# The reset-high bits that synthesis stores inverted have no partner of their
# own, so registers are left free (mode replace) and control_rule is off:
# glitches on clocks and clears are not looked for. Scan is held off.
liberty_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'fse_lane'
verilog_design2_top: 'fse_lane'
liberty_files: [${liberty_list%, }]
mode: replace
control_rule: off
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget_s
report_json: report.json
log_file: eqcheck.log
EOF

status=0
(cd "$work" && timeout $((budget_s + 120)) eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -h 'Verdict:' "$work/run.log" || tail -5 "$work/run.log"

# Only a proof passes: exit 2 (no answer) can hide a real fault.
if [[ $status -ne 0 ]]; then
    echo "equivalence: not proved (exit $status), see $work/run.log"
    exit 1
fi
