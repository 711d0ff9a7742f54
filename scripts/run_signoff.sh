#!/usr/bin/env bash
# ============================================================================
# run_signoff.sh : build every level and run the whole sign-off
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."
log_dir="build/signoff_logs"
mkdir -p "$log_dir"
results=()
failed=0

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "$log_dir/$name.log" 2>&1; then
    results+=("$(printf '%-22s pass  %5d s' "$name" $(( $(date +%s) - start )))")
  else
    results+=("$(printf '%-22s FAIL  %5d s' "$name" $(( $(date +%s) - start )))")
    failed=$((failed + 1))
  fi
}

# Layouts and views, tile first, since the top reads its views
step build-tile    make --no-print-directory tile-final tile-views tile-picture
step build-cluster make --no-print-directory -f tools/cluster.mk cluster-final cluster-views \
                        cluster-picture cluster-sources

# The sign-off command, one level at a time
step signoff-tile    signoff run signoff/drp_tile.toml -j "${SIGNOFF_CORES:-4}"
step signoff-cluster signoff run signoff/drp_cluster.toml -j "${SIGNOFF_CORES:-4}"

# The project's own checks
for check in scan-tile scan-cluster fourstate-tile fourstate-cluster flat-timing overlap-cluster \
             metrics-tile metrics-cluster power-tile power-cluster; do
  step "$check" make --no-print-directory "$check"
done

printf '%s\n' "${results[@]}"
for name in signoff-tile signoff-cluster; do
  tail -n 1 "$log_dir/$name.log" 2>/dev/null | sed "s/^/$name: /"
done
echo "signoff steps: $(( ${#results[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
