#!/bin/bash
# The last netlist against the RTL, in functional mode
set -euo pipefail

netlist=$1
work=$2
stages=$3
shift 3
rtl=("$@")

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
)

# eqcheck takes no path through a link and no input in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/inputs"
mkdir -p "$work/inputs"

# Scan outputs are stitched in layout and are not in the RTL
gatesyn ref --top dfe -G "CLUSTERS=$CLUSTERS" --remove-port scan_out \
  $(printf -- '--lib %s ' "${libraries[@]}") \
  --findings "$work/inputs/reference.findings" -o "$work/inputs/reference.v" "${rtl[@]}"
tclsh tools/remove_ports.tcl "$netlist" "$work/inputs/netlist.v" dfe scan_out
cp -r "$stages" "$work/inputs/stages"

# An x or an undriven net of the RTL may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/inputs/reference.findings"; then
  golden_x=dont_care
  echo "the RTL has x or undriven values (inputs/reference.findings), so they are compared as don't-care"
fi

list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'dfe'
verilog_design2_top: 'dfe'
liberty_files: [${list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'aclk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['inputs/stages']
threads: $THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
