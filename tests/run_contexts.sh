#!/usr/bin/env bash
# ============================================================================
# run_contexts.sh : rewrite case at CONTEXTS 6, 8 and 12
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."
build="${BUILD_DIR:-build/tile_contexts}"
mkdir -p "$build"

# RTL files in the order of the design description
mapfile -t files < <(python3 -c '
import json
for name in json.load(open("designs/drp_tile.json"))["files"]:
    print(name)
')

# The kit clock gate has no simulation model for this flavour, so a
# behavioural latch and AND stand in.
cat > "$build/icg_cell.v" <<'CELL'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
CELL

status=0
for contexts in 6 8 12; do
  object="$build/contexts_$contexts"
  log="$build/rewrite_contexts_$contexts.log"
  verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
    --top-module drp_tile_tb -GCONTEXTS="$contexts" +define+DRP_TILE_OVERRIDE \
    -Mdir "$object" "$build/icg_cell.v" "${files[@]}" tb/tile/drp_tile_tb.sv \
    > "$object.build.log" 2>&1 || { echo "CONTEXTS=$contexts: build failed, see $object.build.log"; status=1; continue; }
  "$object/Vdrp_tile_tb" +test=rewrite +period_ns=1.176 > "$log" 2>&1 || true
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  grep 'FIGURE line_rate_pct' "$log" | sed "s/^/CONTEXTS=$contexts: /" || true
  if [ "$verdict" = "BENCH PASS" ]; then
    echo "CONTEXTS=$contexts: BENCH PASS"
  else
    echo "CONTEXTS=$contexts: failed ($verdict), see $log"
    status=1
  fi
done
exit "$status"
