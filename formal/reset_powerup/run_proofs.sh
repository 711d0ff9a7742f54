#!/usr/bin/env bash
# ============================================================================
# run_proofs.sh : ECO 1 reset proofs, planted faults and bad inputs
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-${POWERUP_BUILD_DIR:-$root/build/powerup_eco1}}
time_limit=${POWERUP_TIME_LIMIT:-3600}
jobs=${POWERUP_JOBS:-3}

# Tools
for tool in sby yosys yosys-abc python3 patch timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "run_proofs: $tool not found" >&2
        exit 1
    fi
done
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)
rm -f "$build"/*.result

# Runs: name | task | sources | expected end | checks it may fail on
# Sources are "eco" (the patched copy), "release" (release 1.1's RTL) or
# the name of a planted fault in faults/, applied to the patched copy.
# "pass" must be a decided proof. "fail" is a planted fault, a bad input or
# release 1.1, "reach" a trace that the environment must allow, and "miss"
# a listed miss of the patched copy. These three must stop on one of the
# named assertions, so that a run that fails for another reason is not
# taken as expected. They run BMC on the checks of their task, because PDR
# is slow to find deep traces.
runs='
settle_run         | settle_run       | eco                  | pass  |
settle_state       | settle_state     | eco                  | pass  |
rx                 | rx               | eco                  | pass  |
rx_bits            | rx_bits          | eco                  | pass  |
tx                 | tx               | eco                  | pass  |
order_clear        | order_clear      | eco                  | pass  |
order_leave        | order_leave      | eco                  | pass  |
warm_rx            | warm_rx          | eco                  | pass  |
warm_tx            | warm_tx          | eco                  | pass  |
warm_bits          | warm_bits        | eco                  | pass  |
single_pulse       | single_pulse     | eco                  | pass  |
reach_core_first   | reach_core_first | eco                  | reach | core_first_closes
reach_fab_first    | reach_fab_first  | eco                  | reach | fab_first_closes
reach_core_warm    | reach_core_warm  | eco                  | reach | core_alone_closes
reach_fab_warm     | reach_fab_warm   | eco                  | reach | fab_alone_closes
short_pulse        | short_pulse      | eco                  | fail  | rx_closed tx_closed packet_bits_clear
one_edge_pulses    | one_edge_pulses  | eco                  | fail  | rx_closed tx_closed packet_bits_clear clear_under_hold core_leaves_cleared fabric_leaves_cleared running_after_close reset_state_reached
fab_pin_cut        | fab_pin_cut      | eco                  | fail  | rx_closed tx_closed packet_bits_clear
release_rx         | rx_bmc           | release              | fail  | rx_closed
release_tx         | tx_bmc           | release              | fail  | tx_closed
release_order      | order_leave_bmc  | release              | fail  | core_leaves_cleared fabric_leaves_cleared
fault_settle_run   | settle_run_bmc   | up_toggles           | fail  | running_after_close
fault_settle_state | settle_state_bmc | pending_kept         | fail  | reset_state_reached
fault_rx           | rx_bmc           | enable_ignores_state | fail  | rx_closed
fault_rx_bits      | rx_bits_bmc      | packet_bit_kept      | fail  | packet_bits_clear
fault_tx           | tx_bmc           | read_ignores_hold    | fail  | tx_closed
fault_order_clear  | order_clear_bmc  | ack_leaves_early     | fail  | clear_under_hold
fault_order_leave  | order_leave_bmc  | ack_leaves_early     | fail  | core_leaves_cleared fabric_leaves_cleared
fault_warm_rx      | warm_rx_bmc      | enable_ignores_state | fail  | rx_closed
fault_warm_tx      | warm_tx_bmc      | read_ignores_hold    | fail  | tx_closed
fault_warm_bits    | warm_bits_bmc    | packet_bit_kept      | fail  | packet_bits_clear
fault_single_pulse | single_pulse_bmc | pending_kept         | fail  | running_after_close reset_state_reached
'

# Selected runs
# POWERUP_ONLY names runs exactly, and a name that matches none stops here.
selected=()
while IFS='|' read -r name task sources expected checks; do
    name=$(echo $name)
    [ -n "$name" ] || continue
    case " ${POWERUP_ONLY:-$name} " in *" $name "*) selected+=("$name") ;; esac
done <<<"$runs"
for name in ${POWERUP_ONLY:-}; do
    case " ${selected[*]} " in *" $name "*) ;; *)
        echo "run_proofs: no run named '$name'" >&2
        exit 1 ;;
    esac
done

# Patched copy
if ! bash "$root/eco/apply.sh" "$root/eco/eco1" "$build/src"; then
    echo "run_proofs: the ECO 1 patches do not apply" >&2
    exit 1
fi

# Planted faults
# Each fault is applied to its own copy of the patched sources, without fuzz,
# so that a fault that no longer fits the patched RTL stops the script.
rm -rf "$build/fault"
mkdir -p "$build/fault"
source_of() {
    case "$1" in
        eco) echo "$build/src" ;;
        release) echo "$root" ;;
        *) echo "$build/fault/$1" ;;
    esac
}

while IFS='|' read -r name task sources expected checks; do
    name=$(echo $name)
    sources=$(echo $sources)
    case " ${selected[*]} " in *" $name "*) ;; *) continue ;; esac
    case "$sources" in eco|release) continue ;; esac
    [ -d "$build/fault/$sources" ] && continue
    cp -r "$build/src" "$build/fault/$sources"
    if ! patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d "$build/fault/$sources" \
            <"$here/faults/$sources.patch"; then
        echo "run_proofs: fault $sources does not apply to the patched copy" >&2
        exit 1
    fi
done <<<"$runs"

# One run
# A time-out, an error or an unknown end fails the run.
run_one() {
    local name=$1 task=$2 sources=$3 log="$build/$1.log" start status seconds result step check line
    start=$(date +%s)
    (cd "$here" && POWERUP_PROOF_SRC=$(source_of "$sources") \
        timeout "$time_limit" sby -f powerup.sby -d "$build/$name" "$task") >"$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))

    step="-"
    check="-"
    if [ "$status" -eq 124 ]; then
        result="time-out"
    elif grep -q "DONE (PASS, rc=0)" "$log"; then
        result="pass"
    elif grep -q "DONE (FAIL, rc=2)" "$log"; then
        result="fail"
        line=$(sed -n 's/.*failed assertion \([^ ]*\) at powerup_env\.sv:[0-9.-]* step \([0-9]*\)$/\1 \2/p' "$log" | head -n 1)
        if [ -n "$line" ]; then
            check=${line% *}
            check=${check##*.}
            step=${line#* }
        else
            result="no result (no failed assertion named)"
        fi
    else
        result="no result (status $status)"
    fi
    printf '%s|%s|%s|%s\n' "$result" "$seconds" "$step" "$check" >"$build/$name.result"
}

# At most $jobs runs at once, each on one thread
rm -rf "${selected[@]/#/$build/}"
while IFS='|' read -r name task sources expected checks; do
    name=$(echo $name)
    case " ${selected[*]} " in *" $name "*) ;; *) continue ;; esac
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        sleep 1
    done
    run_one "$name" $(echo $task) $(echo $sources) &
done <<<"$runs"
wait

# Summary
failures=0
misses=0
printf '%-20s %-8s %-9s %7s %6s  %s\n' "run" "expected" "result" "time" "step" "check"
while IFS='|' read -r name task sources expected checks; do
    name=$(echo $name)
    case " ${selected[*]} " in *" $name "*) ;; *) continue ;; esac
    expected=$(echo $expected)
    if [ -f "$build/$name.result" ]; then
        IFS='|' read -r result seconds step check <"$build/$name.result"
    else
        result="no result"
        seconds=0
        step="-"
        check="-"
    fi
    printf '%-20s %-8s %-9s %6ss %6s  %s\n' "$name" "$expected" "$result" "$seconds" "$step" "$check"
    case "$expected" in
        pass)
            [ "$result" = "pass" ] || failures=$((failures + 1)) ;;
        fail|reach|miss)
            if [ "$result" != "fail" ] || [[ " $checks " != *" $check "* ]]; then
                echo "run_proofs: $name: expected to fail on one of:$checks" >&2
                failures=$((failures + 1))
            elif [ "$expected" = "miss" ]; then
                misses=$((misses + 1))
            fi ;;
    esac
done <<<"$runs"

if [ "$failures" -gt 0 ]; then
    echo "run_proofs: $failures run(s) did not end as expected" >&2
    exit 1
fi
echo "run_proofs: all runs ended as expected, $misses listed miss(es) on the patched copy"
