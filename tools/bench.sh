#!/bin/bash
# Top-level testbench in Verilator, built as sign-off builds it, and in Poppy with four states
#
#   tools/bench.sh [verilator|poppy|both] [PLUSARGS ...]
#
# With no plusargs every run of the bench entry in designs/top.json is made.
# PIVOT_LOOP=1 makes the same runs with tb/pivot_loop_tb.sv as the top.
# BENCH_OUT moves the build and logs out of BUILD/bench, and FIRST_ERRORS=N
# prints the first N error lines of the bench from each failed run's log.
set -u
cd "$(dirname "$0")/.."

simulators=${1:-both}
[ $# -gt 0 ] && shift
design=${DESIGN:-designs/top.json}
build=${BENCH_OUT:-${BUILD:-build}/bench}
first_errors=${FIRST_ERRORS:-0}
threads=${THREADS:-4}
period=0.909
top=rzfp_tb
bench_files=
if [ "${PIVOT_LOOP:-0}" = 1 ]; then
  top=pivot_loop_tb
  bench_files=tb/pivot_loop_tb.sv
  build=$build/pivot_loop
fi
mkdir -p "$build/logs"

for tool in python3 verilator poppy; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# Design files, then the memory and clock gate models, then the bench
python3 - "$design" $bench_files > "$build/files.f" <<'EOF' || { echo "FAIL: cannot read $design"; exit 1; }
import glob, json, sys
design = json.load(open(sys.argv[1]))
patterns = design["files"] + ["rtl/macros/*.sv", "tb/models/ICGx1_ASAP7_75t_R.sv"] + design["bench"]["files"] + sys.argv[2:]
files = []
for pattern in patterns:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit("no file matches " + pattern)
    files += [name for name in matches if name not in files]
print("\n".join(files))
EOF

runs=()
if [ $# -gt 0 ]; then
  runs=("$*")
else
  while IFS= read -r line; do
    runs+=("$line")
  done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi

passed=0
failed=0
total_seconds=0

# One run: SIMULATOR PLUSARGS, from the project root
run_one() {
  local simulator=$1 arguments=$2
  local name log start end seconds status
  local failed_before=$failed
  name=$(echo "$arguments" | sed 's/^+//; s/ +/,/g')
  log=$build/logs/$name.$simulator.log
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    $build/verilator/V$top $arguments +period_ns=$period > "$log" 2>&1
  else
    poppy sim -f "$build/files.f" --top $top --timescale 1ns/1ps --threads $threads \
      $arguments +period_ns=$period > "$log" 2>&1
  fi
  status=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total_seconds=$(echo "$total_seconds + $seconds" | bc)

  # Poppy reports a failed assertion and runs on to BENCH PASS, so its exit
  # status must count too
  if [ $status -ne 0 ]; then
    failed=$((failed + 1))
    printf "FAIL %-10s %-28s %7.2f s  exit status %d, %s\n" "$simulator" "$name" "$seconds" $status \
      "$(grep -m1 -E '^ERROR|%Error' "$log" || grep -v '^- ' "$log" | tail -1)"
  elif [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "PASS %-10s %-28s %7.2f s\n" "$simulator" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL %-10s %-28s %7.2f s  %s\n" "$simulator" "$name" "$seconds" "$(grep -v '^- ' "$log" | tail -1)"
  fi
  grep '^FIGURE' "$log" | sed 's/^/     /'
  if [ "$first_errors" -gt 0 ] && [ $failed -gt $failed_before ]; then
    grep -m "$first_errors" '^ERROR' "$log" | sed 's/^/     /'
  fi
}

if [ "$simulators" = verilator ] || [ "$simulators" = both ]; then
  echo "building the bench in Verilator (log $build/verilator.log)"
  if verilator --binary --timing -j $threads --timescale 1ns/1ps --top-module $top -Wno-fatal \
       --Mdir "$build/verilator" -f "$build/files.f" > "$build/verilator.log" 2>&1; then
    total_seconds=0
    for arguments in "${runs[@]}"; do
      run_one verilator "$arguments"
    done
    echo "Verilator runs together: $total_seconds s"
  else
    grep '%Error' "$build/verilator.log" | head -20
    echo "FAIL: Verilator build"
    failed=$((failed + 1))
  fi
fi

if [ "$simulators" = poppy ] || [ "$simulators" = both ]; then
  total_seconds=0
  for arguments in "${runs[@]}"; do
    run_one poppy "$arguments"
  done
  echo "Poppy runs together: $total_seconds s"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
