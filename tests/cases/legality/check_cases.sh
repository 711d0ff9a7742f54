#!/usr/bin/env bash
# ============================================================================
# check_cases.sh : the legality check on its good and bad layouts
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")"
check=../../../scripts/check_legality.tcl
exe=${LEGAL_EXE:-openroad}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
export LEGAL_LEFS="$kit/asap7_tech_1x_201209.lef $kit/asap7sc7p5t_28_L_1x_220121a.lef"

# The committed bad cases must be those that the generator writes.
python3 make_cases.py --check || exit 1

# case, expected exit, and the figures it must print, or the message it
# must stop with (stop=, words joined by +); view= names another tile view
# than tile.lef
cases=(
  "good          0 overlap=0 padding=0 in_rows=0 site_aligned=0 region=0 placed=0 blocked_layers=0"
  "overlap       1 overlap=1 in_rows=0 site_aligned=0 region=0"
  "off_row       1 site_aligned=1 overlap=0 in_rows=0 region=0"
  "off_site      1 site_aligned=1 overlap=0 in_rows=0 region=0"
  "on_l          1 overlap=1 in_rows=0 site_aligned=0 region=0"
  "outside_core  1 in_rows=1 overlap=0 site_aligned=0 region=0"
  "region        1 region=1 overlap=0 in_rows=0 site_aligned=0"
  "unplaced      1 site_aligned=1 overlap=0 in_rows=0 region=0"
  "tile_unplaced 1 stop=tile+tile_a+is+not+placed"
  "no_tile       1 stop=no+instance+of+drp_tile"
  "blocked       1 blocked_layers=1 overlap=0 in_rows=0 site_aligned=0"
  "good          1 view=tile_pin_m2.lef stop=pin+link_in+of+drp_tile+is+on+M2"
  "good          1 view=tile_edge.lef stop=tile_edge.lef+gives+the+tile+edge+types"
)

failed=0
for entry in "${cases[@]}"; do
  read -r name expected items <<< "$entry"
  view=tile.lef
  for item in $items; do
    [ "${item%%=*}" = view ] && view=${item#view=}
  done
  output=$(LEGAL_DEF="$name.def" LEGAL_VIEW="$view" timeout 120 "$exe" -no_splash -exit "$check" 2>&1)
  status=$?
  verdict="as expected"
  if [ "$status" -ne "$expected" ]; then
    verdict="exit $status, expected $expected"
  fi
  last=$(tail -n 1 <<< "$output")
  if [ "$expected" -eq 0 ] && [ "$last" != "check_legality: pass" ]; then
    verdict="last line '$last'"
  elif [ "$expected" -ne 0 ] && [ "$last" != "check_legality: FAIL" ]; then
    verdict="last line '$last'"
  fi

  # A bad case must fail on its own test, not on a crash or another fault.
  for item in $items; do
    if [ "${item%%=*}" = view ]; then
      continue
    elif [ "${item%%=*}" = stop ]; then
      words=${item#stop=}
      grep -qF "check_legality: ${words//+/ }" <<< "$output" || verdict="no message '${words//+/ }'"
    elif ! grep -qx "FIGURE ${item%=*} ${item#*=}" <<< "$output"; then
      verdict="no line FIGURE ${item%=*} ${item#*=}"
    fi
  done

  [ "$view" = tile.lef ] || name="$name ($view)"
  printf '%-32s %s\n' "$name" "$verdict"
  if [ "$verdict" != "as expected" ]; then
    sed 's/^/    /' <<< "$output"
    failed=$((failed + 1))
  fi
done

echo "legality cases: $(( ${#cases[@]} - failed )) of ${#cases[@]} as expected"
[ "$failed" -eq 0 ]
