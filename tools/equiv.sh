#!/bin/bash
set -euo pipefail
netlist=$(readlink -f "$1")
stages=$(readlink -f "$2")
out=$(readlink -m "$3")
shift 3
sources=()
for source in "$@"; do sources+=("$(readlink -f "$source")"); done
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

# Libraries, with the SRAM views taken from the PDK as in synthesis
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist; do
    for folder in "$sram" "$platform"; do
        if [ -f "$folder/lib/${macro}_slow_1p08V_125C.lib" ]; then
            libs+=("$(readlink -f "$folder/lib/${macro}_slow_1p08V_125C.lib")")
            break
        fi
    done
done

# eqcheck refuses links in its paths and inputs in its own folder, so the job runs in the real
# folder with its inputs one folder below.
rm -rf "$out"
mkdir -p "$out/in"
cd "$out"
cp -r "$stages" in/stages
perl -0pe 's{(module kosciuszko\s*\()(.*?)(\);)}{my ($head, $ports, $tail) = ($1, $2, $3); $ports =~ s/,\s*scan_out\b|\bscan_out\s*,//; "$head$ports$tail"}se;
           s{^(\s*)output(\s+\[16:0\])?\s+scan_out;}{$1wire$2 scan_out;}m' "$netlist" > in/net.v
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top kosciuszko "${lib_args[@]}" --remove-port scan_out -o in/ref.v --findings in/findings.txt "${sources[@]}"

# The RTL reads past the ends of some arrays, which gives x in the reference, so an x may stand for
# either value, as in sign-off's own comparison. That takes free registers, under the reference's
# mode replace; the synthesis settings still keep one flop for each RTL register.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'kosciuszko'"
    echo "verilog_design2_top: 'kosciuszko'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'pclk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: 8"
    echo "budget_wall_s: 1500"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > job.yaml

eqcheck --config job.yaml
