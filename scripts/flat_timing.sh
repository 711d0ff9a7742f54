#!/bin/bash
# ============================================================================
# flat_timing.sh : flat timing sessions of the cluster, side by side
# ============================================================================

set -u

out=$FLAT_OUT
script=$(dirname "$0")/flat_timing.tcl
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Inputs and the commit they are timed at
# ----------------------------------------------------------------------------
summary=$out/summary.txt
{
  echo "run        $FLAT_RUN"
  echo "command    $FLAT_COMMAND"
  changes=$(git -C "$ROOT" status --porcelain -- scripts/flat_timing.tcl scripts/flat_timing.sh \
             scripts/flat_timing.mk constraints flow/common/libraries.tcl)
  echo "commit     $(git -C "$ROOT" rev-parse --short HEAD)${changes:+ with local changes to}"
  [ -z "$changes" ] || echo "$changes" | sed 's/^ */           /'
  echo "script     $(git -C "$ROOT" hash-object "$script" | cut -c1-12)  $script"
  echo "started    $(date -u '+%Y-%m-%d %H:%M UTC')"
} > "$summary"

missing=0
for input in "$FLAT_TILE_NETLIST" "$FLAT_TILE_SPEF" "$FLAT_TOP_NETLIST" ${FLAT_TOP_SPEF:+"$FLAT_TOP_SPEF"} \
             "$FLAT_FUNC_SDC" "$FLAT_SHIFT_SDC" "$FLAT_LIBRARIES"; do
  if [ -r "$input" ]; then
    printf 'input      %s  %s  %s\n' "$(sha256sum "$input" | cut -c1-12)" \
      "$(date -u -r "$input" '+%Y-%m-%d %H:%M')" "$input" >> "$summary"
  else
    echo "flat timing: can't read $input" | tee -a "$summary"
    missing=1
  fi
done
if [ -z "${FLAT_TOP_SPEF:-}" ]; then
  echo "input      no SPEF of the top (trial)" >> "$summary"
fi
[ $missing -eq 0 ] || exit 1

# ----------------------------------------------------------------------------
# One session a mode and corner
# ----------------------------------------------------------------------------
if [ -z "${FLAT_SESSIONS// }" ]; then
  echo "flat timing: no session is named" | tee -a "$summary"
  exit 1
fi
# FLAT_JOBS, when set, bounds the sessions that run at once
jobs_at_once=${FLAT_JOBS:-0}
if [[ ! $jobs_at_once =~ ^[0-9]+$ ]]; then
  echo "flat timing: FLAT_JOBS is not a count: $jobs_at_once" | tee -a "$summary"
  exit 1
fi
declare -A pids
for session in $FLAT_SESSIONS; do
  while [ "$jobs_at_once" -gt 0 ] && [ "$(jobs -rp | wc -l)" -ge "$jobs_at_once" ]; do
    sleep 5
  done
  mode=${session%_*}
  corner=${session#*_}
  limits=FLAT_LIMITS_$mode
  read -r unconstrained unclocked <<< "${!limits}"
  mkdir -p "$out/$session"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$([ "$mode" = shift ] && echo "$FLAT_SHIFT_SDC" || echo "$FLAT_FUNC_SDC") FLAT_REPORTS=$out/$session \
  FLAT_UNCONSTRAINED_LIMIT=$unconstrained FLAT_UNCLOCKED_LIMIT=$unclocked \
    timeout "$FLAT_TIMEOUT" "$FLAT_STA" -no_init -no_splash -threads 1 -exit "$script" \
    > "$out/$session/session.log" 2>&1 &
  pids[$session]=$!
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# A session passes only on exit status 0 with its own pass line, so that a
# crash, a time-out or a cut log can't pass.
status=0
for session in $FLAT_SESSIONS; do
  wait "${pids[$session]}"
  code=$?
  log=$out/$session/session.log
  verdict=$(grep -m1 '^FLAT TIMING ' "$log" || true)
  if [ $code -eq 124 ]; then
    verdict="$session timed out after $FLAT_TIMEOUT s"
  elif [ -z "$verdict" ]; then
    verdict="$session ended with status $code and no verdict: $(grep -m1 '^Error' "$log" || tail -1 "$log")"
  fi
  if [ $code -ne 0 ] || [[ "$verdict" != *PASS* ]]; then
    status=1
  fi
  {
    echo
    echo "$verdict"
    grep -E '^(FIGURE|MISS) ' "$log"
  } | tee -a "$summary"
done

echo | tee -a "$summary"
if [ $status -eq 0 ]; then
  echo "flat timing ($FLAT_RUN): every session passed" | tee -a "$summary"
else
  echo "flat timing ($FLAT_RUN): FAIL, see $out" | tee -a "$summary"
fi
exit $status
