#!/bin/sh
# tools/equiv.sh NETLIST STAGES FOLDER WINDOW_TAPS BUDGET_S RTL_FILE..
# MACROS and DEFINES in the environment name another memory set's SRAM cells and defines.
set -eu
netlist=$1
stages=$2
folder=$3
taps=$4
budget=$5
shift 5

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
parameters=
if [ -n "$taps" ]; then
    parameters="-G WINDOW_TAPS=$taps"
fi
for define in ${DEFINES:-}; do
    parameters="$parameters -D $define"
done
libs=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
for macro in ${MACROS:-RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}; do
    libs="$libs
$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done

# INPUTS
# eqcheck refuses inputs in its working folder and paths through links, so they go one
# folder below the real path of the job.
rm -rf "$folder/in" "$folder/job.yaml" "$folder/report.json" "$folder/eqcheck.log"
mkdir -p "$folder/in"
${SYNTH:-gatesyn} ref --top lory_aoa $(for lib in $libs; do echo --lib $lib; done) $parameters \
    --ignore-assertions --remove-port scan_out --findings "$folder/in/ref.findings" \
    -o "$folder/in/ref.v" "$@"
python3 tools/drop_ports.py "$netlist" "$folder/in/lory_aoa.v" lory_aoa scan_out
cp -r "$stages" "$folder/in/stages"

# JOB
# Where the reference holds an x (a read past the end of a vector, say), that x may take any
# value, as in the sign-off check. The findings that cause it are printed.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$folder/in/ref.findings"; then
    golden_x=dont_care
fi

# Two clocks leave the pulse guard off, so glitches and crossings are not judged here. The
# scan chains are compared in functional mode with the shift enable held low.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/lory_aoa.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'lory_aoa'"
    echo "verilog_design2_top: 'lory_aoa'"
    echo "liberty_files: [$(echo $libs | sed 's/ /, /g')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'hclk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: 2"
    echo "budget_wall_s: $budget"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$folder/job.yaml"

# PROOF
# Only exit 0 is a proof. Exit 2 is no answer and fails like a difference.
cd "$(realpath "$folder")"
${EQUIV:-eqcheck} --config job.yaml
