#!/bin/bash
# Four-state simulation of a testbench with the kit's cell and SRAM models
set -euo pipefail

top=$1
log=$2
shift 2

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

# The models' specify blocks are left out: every cell then has zero delay.
mkdir -p "$(dirname "$log")"
status=0
poppy sim -nospecify $(printf -- '-v %s ' "${models[@]}") "${arguments[@]}" \
  --top "$top" --seed "${SEED:-1}" --threads 4 --build-threads 4 > "$log" 2>&1 || status=$?
grep -v -e ': warning: ' "$log" || true
exit $status
