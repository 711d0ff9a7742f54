#!/usr/bin/env bash
# ============================================================================
# run_checks.sh : continuous-integration checks of both levels
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."
log_dir="build/check/logs"
mkdir -p "$log_dir"
result_dir="build/check/results"
rm -rf "$result_dir"
mkdir -p "$result_dir"

# Three lanes side by side: the sign-off benches, the tile's flow with the
# checks that read its results, and ECO 1 on its patched copy (the sign-off
# bench, the power-up simulation and the proofs that fit). Each check is a
# make target with its own log.
bench_lane=(bench-tile bench-cluster)
flow_lane=(tile-def equiv-tile early-tile early-cluster check-floorplan overlap-cases legal-cases)
eco_lane=(bench-eco1 powerup-sim formal-powerup-ci)

run_lane() {
  local name start result
  for name in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$name" > "$log_dir/$name.log" 2>&1; then
      result="pass"
    else
      result="FAIL"
    fi
    echo "$result $(( $(date +%s) - start ))" > "$result_dir/$name"
  done
}

run_lane "${bench_lane[@]}" &
bench_pid=$!
run_lane "${eco_lane[@]}" &
eco_pid=$!
run_lane "${flow_lane[@]}"
wait "$bench_pid" "$eco_pid"

# Summary in a fixed order, with the logs of failed checks in full
passed=0
failed=0
failed_names=()
for name in "${bench_lane[@]}" "${flow_lane[@]}" "${eco_lane[@]}"; do
  if [ -f "$result_dir/$name" ]; then
    read -r result seconds < "$result_dir/$name"
  else
    result="FAIL"
    seconds=0
  fi
  printf '%-16s %-5s %5d s\n' "$name" "$result" "$seconds"
  tail -n 3 "$log_dir/$name.log" 2>/dev/null | sed 's/^/    /'
  if [ "$result" = "pass" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_names+=("$name")
  fi
done

for name in "${failed_names[@]}"; do
  echo "---- $name ----"
  tail -n 60 "$log_dir/$name.log" 2>/dev/null
done

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
