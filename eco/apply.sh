#!/usr/bin/env bash
# ============================================================================
# apply.sh : copy the frozen sources and apply an ECO's patches
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
eco=${1:?usage: apply.sh ECO_FOLDER DESTINATION}
destination=${2:?usage: apply.sh ECO_FOLDER DESTINATION}
eco=$(cd "$eco" && pwd)

command -v patch >/dev/null || { echo "apply: patch not found" >&2; exit 1; }
patches=("$eco"/*.patch)
[ -e "${patches[0]}" ] || { echo "apply: no patch in $eco" >&2; exit 1; }

# Frozen copy
# The frozen RTL and benches stay untouched, so that the frozen release
# still builds from the same checkout.
rm -rf "$destination.new"
mkdir -p "$destination.new"
cp -r "$root/rtl" "$root/tb" "$destination.new/"

# Patches in name order, each without fuzz
for file in "${patches[@]}"; do
    if ! patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d "$destination.new" <"$file"; then
        echo "apply: $(basename "$file") does not apply cleanly" >&2
        exit 1
    fi
    echo "apply: $(basename "$file")"
done

rm -rf "$destination"
mv "$destination.new" "$destination"
