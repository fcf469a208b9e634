#!/usr/bin/env bash
# Proves a netlist of the flow equal to the RTL, with scan held off.
set -euo pipefail

work=$1
netlist=$2
stages=$3
platform=$PLATFORM_DIR

# INPUTS
# The checker refuses links and inputs in its own folder, so the work folder is resolved
# and the inputs go one folder below it.
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in/stages"
# Bond pads, supply pads, ring corners and ring fillers hold no logic, so their
# instances are left out of the copy.
grep -Ev '^ *(bondpad_70x70|sg13g2_Corner|sg13g2_Filler[0-9]+|sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)) ' "$netlist" > "$work/in/net.v"
cp tb/equiv_pads.v "$work/in/pads.v"
cp -r "$stages" "$work/in/stages"

# The pads come from plain logic models rather than their Liberty, where they are
# boxes that would stop the test pins' constants at the pad.
libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
$platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"

lib_args=""
lib_list=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
  lib_list="$lib_list'$lib', "
done

# REFERENCE
gatesyn ref --top "$TOP" $lib_args -o "$work/in/ref.v" --findings "$work/in/findings.txt" tb/equiv_pads.v $RTL_FILES

# JOB
# test_mode and scan_en are held low, so the chains and the scan-out muxes are compared
# in functional mode only; shift is covered by the scan simulation.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/pads.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'adc_clk', 'spi_sck']
control_rule: off
three_state: logic
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: ${NUM_THREADS:-4}
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
eqcheck --config job.yaml
