# =============================================================================
# bench_sim.sh    Simulator command for the testbench runs
# =============================================================================

bench_simulator() {
  local files=$1
  local top=$2
  shift 2

  # Thread cap, for runs side by side
  local threads=()
  if [ -n "${BENCH_THREADS:-}" ]; then
    threads=(--threads "$BENCH_THREADS" --build-threads "$BENCH_THREADS")
  fi

  poppy sim -f "$files" --top "$top" --seed 1 --cache build/bench/simulator/cache "${threads[@]}" "$@"
}
