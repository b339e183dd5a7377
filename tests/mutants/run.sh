#!/bin/bash
# Surviving mutants of run 6: each proof and bench must pass, and each planted claim must fail on its own check
# Usage: run.sh FOLDER (SIMULATION names the simulation command, RTL_FILES the design's sources)
set -uo pipefail

folder=${1:?usage: run.sh FOLDER}
simulation=${SIMULATION:?SIMULATION is not set}
read -r -a rtl <<< "${RTL_FILES:?RTL_FILES is not set}"
here=tests/mutants
proof_seconds=1200
failed=0

for tool in yosys sby yosys-smtbmc yices-smt2 python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool is missing"
    exit 1
  fi
done
rm -rf "$folder"
mkdir -p "$folder"

verdict() {
  echo "$1" | tee -a "$folder/summary.txt"
  [[ $1 == PASS* ]] || failed=1
}

# One sby task; its status file gives the verdict, and a failure names the assertions that failed.
prove() {
  local work=$1 name=$2 task=$3 start status failures
  start=$(date +%s)
  (cd "$work" && timeout "$proof_seconds" sby -f "$name.sby" "$task" > "$task.log" 2>&1)
  echo "$(( $(date +%s) - start ))" > "$work/$task.seconds"
  status=$(cut -d ' ' -f 1 "$work/${name}_$task/status" 2>/dev/null)
  failures=$(grep -o 'failed assertion [^ ]* at [^ ]* step [0-9]*' "$work/${name}_$task/logfile.txt" 2>/dev/null \
    | sed 's/failed assertion [^.]*\.//; s/ at [^ ]*//' | sort -u | tr '\n' ',' | sed 's/,$//; s/,/, /g')
  echo "${status:-no verdict (stopped, timed out or crashed)}|$failures"
}

# Mutants 92 and 95: a proof over the miter of the module and its mutant copy, and the planted claim
for entry in 92:placement 95:history; do
  mutant=${entry%%:*}
  name=${entry#*:}
  work=$folder/m$mutant
  if ! python3 "$here/mutate.py" "$mutant" "$work" > "$folder/m$mutant.log" 2>&1; then
    verdict "FAIL mutant $mutant: $(tail -n 1 "$folder/m$mutant.log")"
    continue
  fi
  cp "$here/$name.sby" "$here/${name}_miter.sv" "$work/"

  result=$(prove "$work" "$name" proof)
  induction=$(grep -o 'Temporal induction successful' "$work/${name}_proof/logfile.txt" 2>/dev/null)
  if [ "${result%%|*}" = PASS ] && [ -n "$induction" ]; then
    verdict "PASS mutant $mutant proof: k-induction, $(grep -m 1 '^depth' "$work/$name.sby"), $(cat "$work/proof.seconds") s"
  else
    verdict "FAIL mutant $mutant proof: status ${result%%|*} ${result#*|}, see $work/proof.log"
  fi

  result=$(prove "$work" "$name" planted)
  if [ "${result%%|*}" = FAIL ] && [[ ${result#*|} =~ ^planted_[a-z_]+\ step\ [0-9]+$ ]]; then
    verdict "PASS mutant $mutant planted claim fails as it must: ${result#*|}, $(cat "$work/planted.seconds") s"
  else
    verdict "FAIL mutant $mutant planted claim: status ${result%%|*} ${result#*|}, see $work/planted.log"
  fi
done

# Mutant 10: the bench with both copies side by side, then each planted claim
work=$folder/m10
if python3 "$here/mutate.py" 10 "$work" > "$folder/m10.log" 2>&1; then
  bench=("${rtl[@]}" "$work/dfe_input_mutant.v" "$work/dfe_mutant.sv" tb/dfe_tb_axi_master.sv tb/dfe_tb_symbol_monitor.sv
         "$here/readback_tb.sv")
  for run in bench: earlier:+planted=earlier bound:+planted=bound; do
    label=${run%%:*}
    plusarg=${run#*:}
    start=$(date +%s)
    $simulation readback_tb "$work/$label.log" "${bench[@]}" $plusarg > /dev/null 2>&1
    seconds=$(( $(date +%s) - start ))
    last=$(grep '^BENCH' "$work/$label.log" 2>/dev/null | tail -n 1)
    if [ "$label" = bench ]; then
      if [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$work/$label.log"; then
        verdict "PASS mutant 10 bench: $(grep -m 1 ' reads, ' "$work/$label.log"), $seconds s"
        grep -E '^(design answered|mutant earlier|mutant never)' "$work/$label.log" | sed 's/^/  /' | tee -a "$folder/summary.txt"
      else
        verdict "FAIL mutant 10 bench: ${last:-no verdict}, see $work/$label.log"
      fi
    elif [[ ($label = earlier && $last =~ planted\ claim\ broken,\ the\ mutant\ answered) ||
            ($label = bound && $last =~ design\ answered\ after\ [0-9]+\ aclk\ cycles,\ limit\ 17$) ]]; then
      verdict "PASS mutant 10 planted claim '$label' fails as it must: ${last#BENCH FAIL: }, $seconds s"
    else
      verdict "FAIL mutant 10 planted claim '$label': ${last:-no verdict}, see $work/$label.log"
    fi
  done
else
  verdict "FAIL mutant 10: $(tail -n 1 "$folder/m10.log")"
fi

if [ $failed -ne 0 ]; then
  echo "FAIL mutant proofs: see $folder"
  exit 1
fi
echo "PASS mutant proofs: both proofs and the bench pass, and every planted claim fails"
