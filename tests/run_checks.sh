#!/usr/bin/env bash
# ============================================================================
# run_checks.sh : continuous-integration checks of both levels
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."
log_dir="build/check/logs"
mkdir -p "$log_dir"

checks=(
  bench-tile
  bench-cluster
  tile-def
  equiv-tile
  early-tile
  early-cluster
  check-floorplan
)

passed=0
failed=0
failed_names=()

# Each check is a make target with its own log
for name in "${checks[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$name" > "$log_dir/$name.log" 2>&1; then
    result="pass"
    passed=$((passed + 1))
  else
    result="FAIL"
    failed=$((failed + 1))
    failed_names+=("$name")
  fi
  seconds=$(( $(date +%s) - start ))
  printf '%-16s %-5s %5d s\n' "$name" "$result" "$seconds"
  tail -n 3 "$log_dir/$name.log" | sed 's/^/    /'
done

# Logs of failed checks in full, since CI keeps only what is printed
for name in "${failed_names[@]}"; do
  echo "---- $name ----"
  tail -n 60 "$log_dir/$name.log"
done

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
