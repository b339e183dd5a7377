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

# The reference holds x only as the default arm of its $pmux cells, where the reader of an
# if-else chain or a case leaves the value unassigned because a $mux behind it keeps the register
# when no arm is taken. eqcheck treats each x as a free value (golden_x: free), so the proof also
# shows that none of them reaches a register or an output. Any other finding stops the job.
if grep -qE '^(undriven|full_case|parallel_case) ' "$work/inputs/reference.findings"; then
  echo "the RTL has undriven nets or case pragmas (inputs/reference.findings)"
  exit 1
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
golden_x: free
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
