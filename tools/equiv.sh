#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail

# arguments: top, netlist, source list, synthesis stages, output folder, then options
# With -scan the chain outputs are taken off both sides and scan_en is held low.

top=$1
netlist=$2
file_list=$3
stages=$4
out=$5
shift 5
scan=0
boxes=()
macros=()
while [ $# -gt 0 ]; do
    case $1 in
        -scan) scan=1; shift ;;
        -blackbox) boxes+=(--blackbox "$2"); shift 2 ;;
        -macro) macros+=("$2"); shift 2 ;;
        *) echo "equiv.sh: unknown option $1" >&2; exit 2 ;;
    esac
done

# The checker refuses links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in"
mkdir -p "$work/in"

# libraries
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT RVT; do
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("${macros[@]}")
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done

# reference from the RTL
echo "equiv: reference of $top"
ref_flags=()
if [ $scan -eq 1 ]; then
    ref_flags+=(--remove-port scan_out)
fi
mapfile -t sources < <(grep -v '^\s*\(#\|$\)' "$file_list")
gatesyn ref --top "$top" "${lib_flags[@]}" "${boxes[@]}" "${ref_flags[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1

# netlist copy, without the chain outputs where scan is stitched
if [ $scan -eq 1 ]; then
    python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"(\bmodule\s+\S+\s*\()([^;]*?)\);", lambda m: m.group(1) + re.sub(r",?\s*\bscan_out\b", "", m.group(2)) + ");", text, count=1)
text = re.sub(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON
else
    cp "$netlist" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/stages"

# job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]}" | sed 's/, $//'
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "hints: ['in/stages']"
    echo "ignored_cells: [TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_SL, TAPCELL_ASAP7_75t_R]"
    if [ $scan -eq 1 ]; then
        echo "constants: {scan_en: 0}"
    fi
    echo "threads: 8"
    echo "budget_wall_s: 3600"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

echo "equiv: proving $netlist against the RTL of $top"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "equiv: FAIL ($top, exit $status), see $out/run.log"
    exit 1
fi
echo "equiv: PASS ($top)"
