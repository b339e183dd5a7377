#!/bin/bash
# Bench cases on the routed netlist with back-annotated delays
# Usage: run.sh NETLIST SDF_PREFIX FOLDER CASE[:CORNER]... (the SDF of a corner is SDF_PREFIX
# followed by CORNER.sdf, slow where no corner is named; TIMED_SIMULATION names the simulation command)
set -uo pipefail

netlist=$1
sdf_prefix=$2
folder=$3
shift 3
cases=("$@")
simulation=${TIMED_SIMULATION:?TIMED_SIMULATION is not set}
jobs=${NETLIST_JOBS:-4}
bench_dir=${BENCH_DIR:-tb}
cases_dir=${CASES_DIR:-tests/cases}
bench=("$bench_dir/dfe_tb_axi_master.sv" "$bench_dir/dfe_tb_symbol_monitor.sv" "$bench_dir/dfe_tb_mbist_monitor.sv"
  "$bench_dir/dfe_tb.sv" tests/netlist/reset_trace.sv)
case_args=()
[ -n "${CASES_DIR:-}" ] && case_args=("+cases=$cases_dir/")
latency=22

if [ ${#cases[@]} -eq 0 ]; then
  echo "FAIL no case given"
  exit 1
fi
inputs=("$netlist")
for entry in "${cases[@]}"; do
  corner=${entry#*:}
  [ "$corner" = "$entry" ] && corner=slow
  inputs+=("$sdf_prefix$corner.sdf")
done
for input in "${inputs[@]}"; do
  if [ ! -s "$input" ]; then
    echo "FAIL $input is missing"
    exit 1
  fi
done
rm -rf "$folder"
mkdir -p "$folder"

# Cases side by side, each on one thread
for entry in "${cases[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  name=${entry%%:*}
  corner=${entry#*:}
  [ "$corner" = "$entry" ] && corner=slow
  label=${name}_$corner
  sdf=$sdf_prefix$corner.sdf
  (
    # The fast corner is taken at its shortest delays, for hold.
    values=max
    [ "$corner" = fast ] && values=min
    start=$(date +%s)
    SDF_VALUES=$values $simulation dfe_tb "$folder/$label.log" "dfe_tb.dut=$sdf" "$netlist" "${bench[@]}" \
      "+case=$name" "${case_args[@]}" > /dev/null 2>&1
    echo "status $? seconds $(( $(date +%s) - start ))" > "$folder/$label.status"

    # Every violation is sorted by check, cell, pin, clock domain and reset. Only those between a reset's
    # assertion and its synchronized release in the flop's own clock domain pass.
    python3 tests/netlist/timing_checks.py "$netlist" "$sdf" "$cases_dir/$name" "$folder/$label.log" \
      --needs "$folder/$label.needs" --classes "$folder/$label.classes" > "$folder/$label.timing" 2>&1

    # The SDF limits of several pins of a cell can agree to the simulator's picosecond. The pin is then the one
    # whose net changed, in the same run again as far as the last such violation, with those nets traced.
    if [ -s "$folder/$label.needs" ]; then
      until=$(awk '$1 == "until" { print $2 }' "$folder/$label.needs")
      python3 tests/netlist/pin_trace.py "$netlist" "$folder/$label.needs" "$folder/${label}_pins.sv" \
        > "$folder/${label}_pins.log" 2>&1
      SDF_VALUES=$values $simulation dfe_tb "$folder/${label}_trace.log" "dfe_tb.dut=$sdf" "$netlist" "${bench[@]}" \
        "$folder/${label}_pins.sv" "+case=$name" "${case_args[@]}" "+reset_trace_until=$until" > /dev/null 2>&1
      python3 tests/netlist/timing_checks.py "$netlist" "$sdf" "$cases_dir/$name" "$folder/$label.log" \
        --trace "$folder/${label}_trace.log" --classes "$folder/$label.classes" > "$folder/$label.timing" 2>&1
    fi
  ) &
  echo "started $name at the $corner corner"
done
wait

# Verdicts from the bench's own lines and the timing checks
failed=0
for entry in "${cases[@]}"; do
  name=${entry%%:*}
  corner=${entry#*:}
  [ "$corner" = "$entry" ] && corner=slow
  label=${name}_$corner
  log=$folder/$label.log
  verdict=$(awk -v name="$name" -v latency="$latency" '
    $1 == "case" && $2 == name ":" { expected = $5 }
    $2 == "symbols," && $4 == "AXI" { compared = $1 }
    /^FIGURE latency_cycles / { measured = $3 }
    /^BENCH FAIL/ { failure = $0 }
    /^BENCH PASS/ { passed = 1 }
    /^annotation: / { annotation = substr($0, 13) }
    END {
      problem = ""
      if (failure != "") problem = failure
      else if (!passed) problem = "no PASS line"
      else if (expected == "" || compared != expected) problem = sprintf("%s of %s symbols compared", compared, expected)
      else if (measured != latency) problem = sprintf("latency %s cycles, not %s", measured, latency)
      else if (annotation == "" || annotation == "none") problem = "no annotation"
      printf "%s symbols %s/%s latency %s annotation %s%s\n", problem == "" ? "PASS" : "FAIL", \
        compared == "" ? "-" : compared, expected == "" ? "-" : expected, measured == "" ? "-" : measured, \
        annotation == "" ? "-" : "[" annotation "]", problem == "" ? "" : ": " problem
    }' "$log" 2>/dev/null)
  if [ -z "$verdict" ]; then
    verdict="FAIL: no log"
  fi
  timing=$(tail -n 1 "$folder/$label.timing" 2>/dev/null)
  if [[ $timing != "PASS timing checks: "* ]]; then
    verdict="FAIL ${verdict#* }: ${timing:-no timing check verdict}"
  else
    verdict="$verdict, ${timing#PASS timing checks: }"
  fi
  read -r _ status _ seconds < "$folder/$label.status" 2>/dev/null || { status=-; seconds=-; }
  if [ "$status" != 0 ] && [[ $verdict == PASS* ]]; then
    verdict="FAIL: the simulation exited $status: $verdict"
  fi
  echo "$name at $corner: $verdict, ${seconds} s" | tee -a "$folder/summary.txt"
  [[ $verdict == PASS* ]] || failed=1
done

if [ $failed -ne 0 ]; then
  echo "FAIL netlist simulation: see $folder"
  exit 1
fi
echo "PASS netlist simulation: ${#cases[@]} cases"
