#!/usr/bin/env bash
# =============================================================================
# run_bench.sh    Build and run the testbench runs
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

simulator=${1:-verilator}
shift || true
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  for file in tests/cases/*.txt; do
    runs+=("$(basename "$file" .txt)")
  done
fi

build=build/bench/$simulator
mkdir -p "$build"

# File list
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
files=$build/files.f
{
  ls rtl/*.sv
  ls tb/models/*.sv
  echo "$sram"
  echo tb/dlf_tb.sv
} > "$files"

# Build
case $simulator in
  verilator)
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 --top-module dlf_tb \
         -Mdir "$build/obj" -o dlf_tb -f "$files" > "$build/build.log" 2>&1; then
      tail -20 "$build/build.log"
      echo "build failed, see $build/build.log"
      exit 1
    fi
    run_one() { "$build/obj/dlf_tb" "$@"; }
    ;;
  simulator)
    # shellcheck source=/dev/null
    source "${BENCH_SIM:-tools/bench_sim.sh}"
    run_one() { bench_simulator "$files" dlf_tb "$@"; }
    ;;
  *)
    echo "unknown simulator $simulator"
    exit 1
    ;;
esac

# Runs
passed=0
failed=0
total_start=$(date +%s.%N)
printf "%-14s %-6s %8s  %s\n" run result seconds figures
for name in "${runs[@]}"; do
  log=$build/$name.log
  start=$(date +%s.%N)
  run_one +test="$name" +period_ns=12.5 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=FAIL
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error\|Assertion failed\|\$error" "$log" \
     && [ "$(grep '^BENCH ' "$log" | tail -1)" = "BENCH PASS" ]; then
    result=PASS
  fi
  figures=$(grep "^FIGURE" "$log" | cut -d' ' -f2- | tr '\n' ' ' || true)
  printf "%-14s %-6s %8.2f  %s\n" "$name" "$result" "$seconds" "$figures"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep "BENCH FAIL" "$log" | head -5 || true
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "total %.2f s\n" "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
