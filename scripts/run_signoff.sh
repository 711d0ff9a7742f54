#!/usr/bin/env bash
# ============================================================================
# run_signoff.sh : build every level and run the whole sign-off
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."
log_dir="build/signoff_logs"
result_dir="$log_dir/results"
rm -rf "$result_dir"
mkdir -p "$result_dir"

layout_threads=${LAYOUT_THREADS:-8}
tile_cores=${SIGNOFF_TILE_CORES:-6}
cluster_cores=${SIGNOFF_CLUSTER_CORES:-10}
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)

step() {
  local name=$1
  shift
  local start=$(date +%s) result=FAIL
  "$@" > "$log_dir/$name.log" 2>&1 && result=pass
  echo "$result $(( $(date +%s) - start ))" > "$result_dir/$name"
}

own_checks() {
  local check
  for check in "$@"; do
    step "$check" make --no-print-directory "$check"
  done
}

# Tile layout and views, which the top reads
step build-tile make --no-print-directory tile-final tile-views tile-picture kit-lef TILE_THREADS="$layout_threads"

# The tile's sign-off and own checks run beside the top's layout
(
  step signoff-tile signoff run signoff/drp_tile.toml -j "$tile_cores" "${record[@]}"
  own_checks scan-tile fourstate-tile metrics-tile power-tile

  # Power-up proofs of ECO 1 on its patched copy, beside the top's layout
  own_checks powerup
) &
tile_lane=$!
step build-cluster make --no-print-directory -f tools/cluster.mk cluster-final cluster-views \
                        cluster-picture cluster-sources cluster-signoff-view CLUSTER_THREADS="$layout_threads"
wait "$tile_lane"

# The top's own checks in two lanes, then its sign-off alone. One step of
# the sign-off holds about 22 GB, and with flat timing and the metrics beside
# it the kernel stopped the sign-off for lack of memory.
(
  own_checks scan-cluster fourstate-cluster overlap-cluster legal-cluster power-cluster
) &
own_lane=$!
own_checks flat-timing metrics-cluster
wait "$own_lane"
step signoff-cluster signoff run signoff/drp_cluster.toml -j "$cluster_cores" "${record[@]}"

# ECO 1 on release 1.1's routed top, its own checks one at a time, and its
# sign-off alone, for the same reason as the top's
step build-eco1 make --no-print-directory eco1 eco1-picture ECO1_THREADS="$layout_threads"
own_checks powerup-sim powerup-traces eco1-checks
step signoff-eco1 signoff run signoff/drp_cluster_eco1.toml -j "$cluster_cores" "${record[@]}"

# Summary in a fixed order
failed=0
total=0
for name in build-tile signoff-tile scan-tile fourstate-tile metrics-tile power-tile powerup build-cluster \
            signoff-cluster scan-cluster fourstate-cluster flat-timing overlap-cluster legal-cluster \
            metrics-cluster power-cluster build-eco1 powerup-sim powerup-traces eco1-checks signoff-eco1; do
  result=FAIL
  seconds=0
  [ -f "$result_dir/$name" ] && read -r result seconds < "$result_dir/$name"
  printf '%-22s %-4s  %5d s\n' "$name" "$result" "$seconds"
  total=$((total + 1))
  [ "$result" = pass ] || failed=$((failed + 1))
done
for name in signoff-tile signoff-cluster signoff-eco1; do
  tail -n 1 "$log_dir/$name.log" 2>/dev/null | sed "s/^/$name: /"
done
echo "signoff steps: $(( total - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
