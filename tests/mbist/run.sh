#!/bin/bash
# Memory self-test with planted faults: every case must give its expected report, and a wrong one must fail
# Usage: run.sh FOLDER (SIMULATION names the simulation command, RTL_FILES the design's sources)
set -uo pipefail

folder=${1:?usage: run.sh FOLDER}
simulation=${SIMULATION:?SIMULATION is not set}
read -r -a rtl <<< "${RTL_FILES:?RTL_FILES is not set}"
here=tests/mbist
bench=$here/mbist_faults_tb.sv
wrong_case=c0_stuck0
passed=0
failed=0

if ! command -v python3 > /dev/null; then
  echo "FAIL python3 is missing"
  exit 1
fi
rm -rf "$folder"
mkdir -p "$folder/cases" "$folder/runs"

verdict() {
  echo "$1" | tee -a "$folder/summary.txt"
  if [[ $1 == PASS* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Expected reports from the March order, and the plusargs of each case
if ! python3 "$here/march.py" "$here/cases.txt" --out "$folder/cases" --wrong "$wrong_case" > "$folder/march.log" 2>&1; then
  cat "$folder/march.log"
  echo "FAIL the expected reports of $here/cases.txt do not follow from the March order"
  exit 1
fi
tail -n 1 "$folder/march.log" | tee -a "$folder/summary.txt"
mapfile -t cases < <(grep -v '^#' "$here/cases.txt" | awk 'NF { print $1 }')
if [ ${#cases[@]} -eq 0 ]; then
  echo "FAIL no case in $here/cases.txt"
  exit 1
fi

# One simulation a case
for name in "${cases[@]}"; do
  log=$folder/runs/$name.log
  start=$(date +%s)
  $simulation mbist_faults_tb "$log" "${rtl[@]}" "$bench" "$folder/cases/$name.f" > /dev/null 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  report=$(grep -m 1 '^report: ' "$log" 2>/dev/null | sed 's/^report: //')
  acted=$(grep -m 1 '^fault acted in ' "$log" 2>/dev/null | awk '{ print $4 }')

  # A planted fault that never acted would pass for the wrong reason.
  if grep -q '^+fault=' "$folder/cases/$name.f" && ! [ "${acted:-0}" -gt 0 ] 2>/dev/null; then
    verdict "FAIL $name: the planted fault never acted, see $log"
  elif [ $status -eq 0 ] && grep -q '^PASS ' "$log" && ! grep -q '^FAIL ' "$log" && [ -n "$report" ]; then
    verdict "PASS $name: $report, fault acted in ${acted:-0} cycles, $seconds s"
  else
    verdict "FAIL $name (exit $status): ${report:-no report}, see $log"
    grep -E ', not |must be|unknown|^FAIL' "$log" | head -n 12 | sed 's/^/  /' | tee -a "$folder/summary.txt"
  fi
done

# Planted bad input: the first case with its expected address one too high must fail on both address registers
log=$folder/runs/wrong_report.log
start=$(date +%s)
$simulation mbist_faults_tb "$log" "${rtl[@]}" "$bench" "$folder/cases/wrong_report.f" > /dev/null 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ] && grep -q '^FAIL ' "$log" && grep -q 'MBIST_FAILURE reads' "$log" &&
   grep -q 'MBIST_ADDRESS\[0\] (C0) reads' "$log" && ! grep -q '^PASS ' "$log"; then
  verdict "PASS wrong report for $wrong_case fails as it must: $(grep -c 'reads .*, not' "$log") register mismatches, $seconds s"
else
  verdict "FAIL wrong report for $wrong_case was not caught (exit $status), see $log"
fi

echo "$passed passed, $failed failed" | tee -a "$folder/summary.txt"
if [ $failed -ne 0 ]; then
  echo "FAIL memory self-test faults: see $folder"
  exit 1
fi
echo "PASS memory self-test faults: every case gives its expected report, and the wrong report fails"
