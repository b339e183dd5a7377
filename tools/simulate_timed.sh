#!/bin/bash
# Timed simulation of a netlist testbench with the kit's cell and SRAM models and delays from SDF
set -euo pipefail

top=$1
log=$2
annotation=$3
shift 3

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)

# Sources, and files of plusargs one a line
arguments=()
for file in "$@"; do
  case $file in
    *.f) arguments+=(-f "$file") ;;
    *) arguments+=("$file") ;;
  esac
done

# The annotation is SCOPE=FILE, and SDF_VALUES picks min or max of its triples (max unless given). The netlist has
# no time unit of its own.
# Negative hold limits act through the models' delayed inputs. Every timing check violation is listed in
# a file beside the log, and a violation makes the flip-flop's output unknown as the models' notifiers
# intend, so that a late or early path shows up as a wrong symbol.
values=${SDF_VALUES:-max}
mkdir -p "$(dirname "$log")"
status=0
poppy sim $(printf -- '-v %s ' "${models[@]}") "${arguments[@]}" \
  --top "$top" --seed "${SEED:-1}" --threads 1 --build-threads 1 --timescale 1ns/1ps \
  -sdf "$values:$annotation" -sdf_mtm "$values" -neg_tchk -tchk_xgen -tchk_report "${log%.log}.violations" \
  > "$log" 2>&1 || status=$?

# Annotation and violations in plain words, for the checks that read the log
summary=$(grep -m1 '^\[sdf\]' "$log" || true)
pattern='cells ([0-9]+)/([0-9]+) matched.* IOPATH ([0-9]+) \(([0-9]+) applied\).* INTERCONNECT/PORT ([0-9]+) \(([0-9]+) applied.* TIMINGCHECK ([0-9]+) \(([0-9]+) applied\).* parse errors ([0-9]+)'
if [[ $summary =~ $pattern ]]; then
  found=("${BASH_REMATCH[@]}")
  echo "annotation: ${found[1]} of ${found[2]} cells, ${found[4]} of ${found[3]} paths, ${found[6]} of ${found[5]} wires, ${found[8]} of ${found[7]} checks" >> "$log"
  if [ "${found[1]}" != "${found[2]}" ] || [ "${found[4]}" != "${found[3]}" ] || [ "${found[8]}" != "${found[7]}" ] || [ "${found[9]}" != 0 ]; then
    echo "annotation incomplete" >> "$log"
    status=1
  fi
else
  echo "annotation: none" >> "$log"
  status=1
fi

# Every violation is listed in the report, which the caller sorts
if [ ! -s "${log%.log}.violations" ]; then
  echo "timing check violations: no report" >> "$log"
  status=1
fi

grep -v -e ': warning: ' "$log" || true
exit $status
