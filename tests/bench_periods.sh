#!/usr/bin/env bash
# =============================================================================
# bench_periods.sh    Testbench runs at other core clock periods
# =============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ $# -lt 3 ]; then
  echo "usage: $0 RTL_DIR BUILD_DIR PERIOD_NS..."
  exit 2
fi
rtl=$1
build=$2
shift 2
periods=("$@")

# Runs and sources of design.json
design() {
  python3 - "$@" <<'END'
import json, sys
value = json.load(open("design.json"))
for key in sys.argv[1:]:
    value = value[key]
print("\n".join(value))
END
}

mapfile -t plusargs < <(design bench plusargs)
mapfile -t sources < <(design files)
mapfile -t benches < <(design bench files)
if [ ${#plusargs[@]} -eq 0 ] || [ ${#sources[@]} -eq 0 ] || [ ${#benches[@]} -eq 0 ]; then
  echo "ERROR design.json gives no runs, RTL or testbench"
  exit 2
fi

# File list
sram=${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$build"
files=$build/files.f
{
  for source in "${sources[@]}"; do
    echo "$rtl/${source#rtl/}"
  done
  ls tb/models/*.sv
  echo "$sram"
  printf "%s\n" "${benches[@]}"
} > "$files"
while read -r file; do
  [ -f "$file" ] || { echo "ERROR missing $file"; exit 2; }
done < "$files"

# Simulator, one thread a run
# shellcheck source=/dev/null
source tools/bench_sim.sh
export -f bench_simulator
export BENCH_THREADS=1

# A run that hangs is stopped after five minutes and has no verdict
run_one() {
  local period=$1
  local plusarg=$2
  local log=$build/${plusarg#+test=}_$period.log
  local start=$EPOCHREALTIME
  timeout 300 bash -c 'bench_simulator "$@"' run "$files" dlf_tb "$plusarg" +period_ns="$period" > "$log" 2>&1
  echo "$? $start $EPOCHREALTIME" > "$log.status"
}

seconds() {
  awk -v start="$1" -v end="$2" 'BEGIN { printf "%.2f", end - start }'
}

# Runs, four side by side. The first run builds the simulator's cached image
# alone, so that the others do not all build it at once.
total_start=$EPOCHREALTIME
first=1
for period in "${periods[@]}"; do
  for plusarg in "${plusargs[@]}"; do
    rm -f "$build/${plusarg#+test=}_$period.log.status"
    if [ $first -eq 1 ]; then
      run_one "$period" "$plusarg"
      first=0
      continue
    fi
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
      wait -n
    done
    run_one "$period" "$plusarg" &
  done
done
wait

# Verdicts
passed=0
failed=0
printf "%-8s %-14s %-6s %8s  %s\n" period run result seconds figures
for period in "${periods[@]}"; do
  for plusarg in "${plusargs[@]}"; do
    name=${plusarg#+test=}
    log=$build/${name}_$period.log
    status=125
    seconds=0
    if [ -f "$log.status" ]; then
      read -r status start end < "$log.status"
      seconds=$(seconds "$start" "$end")
    fi
    result=ERROR
    if [ "$status" -eq 0 ] && [ "$(grep '^BENCH ' "$log" | tail -1)" = "BENCH PASS" ] \
       && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed\|\$error' "$log"; then
      result=PASS
    elif grep -q '^BENCH FAIL' "$log"; then
      result=FAIL
    fi
    figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ')
    printf "%-8s %-14s %-6s %8.2f  %s\n" "$period" "$name" "$result" "$seconds" "$figures"
    case $result in
      PASS)
        passed=$((passed + 1))
        ;;
      FAIL)
        failed=$((failed + 1))
        grep '^BENCH FAIL' "$log" | head -3 | sed 's/^/    /'
        ;;
      *)
        failed=$((failed + 1))
        echo "    no verdict (exit status $status), see $log"
        tail -3 "$log" | sed 's/^/    /'
        ;;
    esac
  done
done
echo "total $(seconds "$total_start" "$EPOCHREALTIME") s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
