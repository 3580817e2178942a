#!/bin/bash
# Usage: tools/equiv.sh WORK_DIR NETLIST STAGES_DIR [FILE_LIST]
# proves NETLIST equal to the RTL of FILE_LIST (rtl/files.f) with eqcheck, scan_en held at 0 and scan_out left out of
# both sides. The list names its files from the root of the tree that holds it, as a patched copy's list does.
set -euo pipefail

work=$1
netlist=$2
stages=$3
file_list=${4:-rtl/files.f}

# eqcheck refuses paths through a link and inputs in its working folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

mapfile -t libs < <(tclsh <<'TCL'
source flow/setup.tcl
puts [join $slow_libs "\n"]
TCL
)
tree=$(dirname "$(dirname "$file_list")")
mapfile -t sources < <(grep -v '^\s*\(#\|//\|$\)' "$file_list" | sed "s|^|$tree/|")

lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top midge_pdec "${lib_args[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}" > "$work/ref.log" 2>&1
python3 scripts/drop_output.py "$netlist" "$work/in/netlist.v" scan_out
cp -r "$stages" "$work/in/stages"

# an x of the RTL (a read past the end of an array, say) lets the netlist take any value there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
    echo "the RTL holds unknown values, so the proof takes them as free:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"
fi

quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: midge_pdec
verilog_design2_top: midge_pdec
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk, apb_pclk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1200
threads: 8
report_json: report.json
log_file: eqcheck.log
YAML

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m1 "Verdict" run.log || tail -5 run.log
exit $status
