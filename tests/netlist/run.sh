#!/bin/bash
# Bench cases on the routed netlist with back-annotated delays
# Usage: run.sh NETLIST SDF FOLDER CASE... (TIMED_SIMULATION names the simulation command)
set -uo pipefail

netlist=$1
sdf=$2
folder=$3
shift 3
cases=("$@")
simulation=${TIMED_SIMULATION:?TIMED_SIMULATION is not set}
jobs=${NETLIST_JOBS:-4}
bench=(tb/dfe_tb_axi_master.sv tb/dfe_tb_symbol_monitor.sv tb/dfe_tb.sv)
latency=22

for input in "$netlist" "$sdf"; do
  if [ ! -s "$input" ]; then
    echo "FAIL $input is missing"
    exit 1
  fi
done
if [ ${#cases[@]} -eq 0 ]; then
  echo "FAIL no case given"
  exit 1
fi
rm -rf "$folder"
mkdir -p "$folder"

# Cases side by side, each on one thread
for name in "${cases[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  (
    # Timing checks may fail while the design is held in reset from an unknown start, and just after a reset
    # falls, when flip-flops cleared at once feed others through paths that static timing leaves out. The bench
    # sees any harm as a wrong or unknown output, so violations there are counted apart and pass.
    export CHECKS_APART_NS="$(python3 tests/netlist/reset_windows.py "tests/cases/$name")"
    start=$(date +%s)
    $simulation dfe_tb "$folder/$name.log" "dfe_tb.dut=$sdf" "$netlist" "${bench[@]}" "+case=$name" \
      > /dev/null 2>&1
    echo "status $? seconds $(( $(date +%s) - start ))" > "$folder/$name.status"
  ) &
  echo "started $name"
done
wait

# Verdicts from the bench's own lines
failed=0
for name in "${cases[@]}"; do
  log=$folder/$name.log
  verdict=$(awk -v name="$name" -v latency="$latency" '
    $1 == "case" && $2 == name ":" { expected = $5 }
    $2 == "symbols," && $4 == "AXI" { compared = $1 }
    /^FIGURE latency_cycles / { measured = $3 }
    /^BENCH FAIL/ { failure = $0 }
    /^BENCH PASS/ { passed = 1 }
    /^annotation: / { annotation = substr($0, 13) }
    /^timing check violations: / { violations = $4; apart = $(NF - 1) }
    END {
      problem = ""
      if (failure != "") problem = failure
      else if (!passed) problem = "no PASS line"
      else if (expected == "" || compared != expected) problem = sprintf("%s of %s symbols compared", compared, expected)
      else if (measured != latency) problem = sprintf("latency %s cycles, not %s", measured, latency)
      else if (annotation == "" || annotation == "none") problem = "no annotation"
      else if (violations == "") problem = "no timing check summary"
      else if (violations != 0) problem = violations " timing check violations outside the reset windows"
      printf "%s symbols %s/%s latency %s annotation %s violations %s (%s in reset windows)%s\n", problem == "" ? "PASS" : "FAIL", \
        compared == "" ? "-" : compared, expected == "" ? "-" : expected, measured == "" ? "-" : measured, \
        annotation == "" ? "-" : "[" annotation "]", violations == "" ? "-" : violations, apart == "" ? "-" : apart, \
        problem == "" ? "" : ": " problem
    }' "$log" 2>/dev/null)
  if [ -z "$verdict" ]; then
    verdict="FAIL: no log"
  fi
  read -r _ status _ seconds < "$folder/$name.status" 2>/dev/null || { status=-; seconds=-; }
  if [ "$status" != 0 ] && [[ $verdict == PASS* ]]; then
    verdict="FAIL: the simulation exited $status: $verdict"
  fi
  echo "$name: $verdict, ${seconds} s" | tee -a "$folder/summary.txt"
  [[ $verdict == PASS* ]] || failed=1
done

if [ $failed -ne 0 ]; then
  echo "FAIL netlist simulation: see $folder"
  exit 1
fi
echo "PASS netlist simulation: ${#cases[@]} cases"
