# =============================================================================
# bench_sim.sh    Simulator command for the testbench runs
# =============================================================================

bench_simulator() {
  local files=$1
  local top=$2
  shift 2
  poppy sim -f "$files" --top "$top" --seed 1 --cache build/bench/simulator/cache "$@"
}
