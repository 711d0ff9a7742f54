#!/bin/sh
# ============================================================================
# run_models.sh : build and run the protocol models
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-${MODEL_BUILD_DIR:-$root/build/murphi}}
time_limit=${MODEL_TIME_LIMIT:-600}
threads=4

# Tools
for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "run_models: $tool not found (install the Debian package rumur)" >&2
        exit 1
    fi
done
mkdir -p "$build" || exit 1

# Runs: name | model | constant overrides | expected end
# A run that expects an error plants a known fault, so that every check is
# seen to fail once, and must stop on one of the errors listed (separated
# by ";"). The search is multithreaded, so the first error met can differ
# from run to run.
runs='
messages                 | cluster_messages.m |                              | pass
messages_late_start      | cluster_messages.m | MUTATION=1                   | deadlock
messages_egress_short    | cluster_messages.m | EGRESS=1                     | deadlock
messages_rx_discard      | cluster_messages.m | MUTATION=2                   | payload beat decoded as a descriptor
messages_close_lost      | cluster_messages.m | MUTATION=3                   | words of two packets in one result
messages_merge_rotation  | cluster_messages.m | MUTATION=4                   | results out of rx order
messages_config_rotation | cluster_messages.m | MUTATION=5                   | rotations agree;data packet at the wrong tile
messages_close_always    | cluster_messages.m | MUTATION=6                   | closing beat outside a started result
crossing                 | reset_crossing.m   |                              | pass
crossing_progress        | reset_crossing.m   | PROGRESS=true TRAFFIC=false  | pass
crossing_progress_bound  | reset_crossing.m   | PROGRESS=true TRAFFIC=false ROUNDS=23 | reset handshake does not finish
crossing_pin_clears      | reset_crossing.m   | MUTATION=1                   | stale tx beat presented
crossing_fabric_abort    | reset_crossing.m   | MUTATION=2                   | fabric pointers cleared while the core side runs;leaves reset before both sides are cleared
crossing_early_release   | reset_crossing.m   | MUTATION=3                   | core datapath runs only with its pin released
crossing_read_stopped    | reset_crossing.m   | MUTATION=4                   | tx result cut or joined;stale tx beat presented
crossing_close_always    | reset_crossing.m   | MUTATION=5                   | closing beat outside a started result
crossing_request_kept    | reset_crossing.m   | MUTATION=6 PROGRESS=true TRAFFIC=false | reset handshake does not finish
crossing_no_discard      | reset_crossing.m   | MUTATION=7                   | rx packet cut or joined at the core side
rtl_rx                   | reset_handshake_rtl.m | PENDING_RESET=true TX_TRAFFIC=false PIN_LATE=false | pass
rtl_tx                   | reset_handshake_rtl.m | RX_TRAFFIC=false PIN_LATE=false | pass
rtl_progress             | reset_handshake_rtl.m | PENDING_RESET=true PROGRESS=true RX_TRAFFIC=false TX_TRAFFIC=false START_POINTER=3 | pass
rtl_progress_bound       | reset_handshake_rtl.m | PENDING_RESET=true PROGRESS=true RX_TRAFFIC=false TX_TRAFFIC=false START_POINTER=3 ROUNDS=33 | reset handshake does not finish
rtl_no_pending_reset     | reset_handshake_rtl.m | PENDING_RESET=false TX_TRAFFIC=false PIN_LATE=false | pass
rtl_no_restart           | reset_handshake_rtl.m | PENDING_RESET=true MUTATION=1 RX_TRAFFIC=false TX_TRAFFIC=false START_POINTER=3 | pass
rtl_early_core_clear     | reset_handshake_rtl.m | PENDING_RESET=true MUTATION=2 RX_TRAFFIC=false TX_TRAFFIC=false START_POINTER=3 | core pointers cleared while the fabric side compares them
rtl_no_pin_sample        | reset_handshake_rtl.m | PENDING_RESET=true MUTATION=3 RX_TRAFFIC=false TX_TRAFFIC=false START_POINTER=3 | rx_ready is 1 during a reset
rtl_load_while_held      | reset_handshake_rtl.m | PENDING_RESET=true MUTATION=5 RX_TRAFFIC=false PIN_LATE=false | stale tx beat presented;tx result cut or joined
rtl_no_discard           | reset_handshake_rtl.m | PENDING_RESET=true MUTATION=7 TX_TRAFFIC=false PIN_LATE=false | rx packet cut or joined at the core side
rtl_early_fabric_clear   | reset_handshake_rtl.m | PENDING_RESET=true MUTATION=8 RX_TRAFFIC=false TX_TRAFFIC=false START_POINTER=3 | fabric pointers cleared while the core side compares them
rtl_up_in_done           | reset_handshake_rtl.m | MUTATION=4 RX_TRAFFIC=false TX_TRAFFIC=false PIN_LATE=false | rx_ready is 1 during a reset
rtl_rx_full_late         | reset_handshake_rtl.m | MUTATION=9 TX_TRAFFIC=false PIN_LATE=false | rx beat overwritten
rtl_tx_full_late         | reset_handshake_rtl.m | MUTATION=10 RX_TRAFFIC=false PIN_LATE=false | tx beat overwritten
rtl_pending_lost         | reset_handshake_rtl.m | MUTATION=11 RX_TRAFFIC=false TX_TRAFFIC=false PIN_LATE=false | handshake idle with a caught pulse not cleared
rtl_close_always         | reset_handshake_rtl.m | MUTATION=12 RX_TRAFFIC=false TX_TRAFFIC=false PIN_LATE=false | closing beat outside a started result
rtl_packet_bit           | reset_handshake_rtl.m | MUTATION=13 TX_TRAFFIC=false PIN_LATE=false | fabric packet bit matches the link
rtl_rx_not_cleared       | reset_handshake_rtl.m | MUTATION=14 TX_TRAFFIC=false PIN_LATE=false | stale rx beat read by the core side
rtl_rx_sync_not_held     | reset_handshake_rtl.m | MUTATION=6 TX_TRAFFIC=false PIN_LATE=false | pass
rtl_tx_sync_not_held     | reset_handshake_rtl.m | MUTATION=6 RX_TRAFFIC=false PIN_LATE=false | pass
rtl_no_falling_sample    | reset_handshake_rtl.m | MUTATION=15 RX_TRAFFIC=false TX_TRAFFIC=false START_POINTER=3 | pass
'

# One run
# A failed build, a time-out or any unexpected end fails the run.
run_one() {
    name=$1
    model=$2
    overrides=$3
    expected=$4
    source="$build/$name.m"

    cp "$here/$model" "$source" || return 1
    for pair in $overrides; do
        constant=${pair%%=*}
        value=${pair#*=}
        count=$(grep -c "^  $constant *: [^;]*;" "$source")
        if [ "$count" -ne 1 ]; then
            echo "run_models: $name: constant $constant found $count times" >&2
            return 1
        fi
        sed -i "s/^\(  $constant *: \)[^;]*;/\1$value;/" "$source"
    done

    rumur --threads "$threads" --deadlock-detection stuck \
        --output "$build/$name.c" "$source" >"$build/$name.rumur.log" 2>&1 || {
        echo "run_models: $name: rumur failed, see $build/$name.rumur.log" >&2
        return 1
    }
    cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
        >"$build/$name.cc.log" 2>&1 || {
        echo "run_models: $name: compile failed, see $build/$name.cc.log" >&2
        return 1
    }

    start=$(date +%s)
    timeout "$time_limit" "$build/$name" >"$build/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)

    if [ "$status" -eq 124 ]; then
        result="time-out"
    elif [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        result="pass"
    elif [ "$status" -ne 0 ] && grep -q "error trace for" "$build/$name.log"; then
        result=$(grep -A2 "error trace for" "$build/$name.log" | sed -n '3p' |
                 sed 's/^[[:space:]]*//; s/: [^ ]*\.m:[0-9.-]*:/:/')
    else
        result="no result (status $status)"
    fi

    printf '%-26s %12s %6ss  %s\n' "$name" "${states:--}" "$seconds" "$result"
    if [ "$expected" = "pass" ]; then
        [ "$result" = "pass" ]
        return
    fi
    [ "$result" != "pass" ] && [ "$result" != "time-out" ] || return 1
    alternatives=$(printf '%s\n' "$expected" | tr ';' '\n')
    printf '%s\n' "$result" | grep -q -F -e "$alternatives"
}

# All runs, or those whose names contain MODEL_ONLY
rm -f "$build/failed.list"
printf '%-26s %12s %7s  %s\n' "run" "states" "time" "result"
printf '%s\n' "$runs" | while IFS='|' read -r name model overrides expected; do
    name=$(echo $name)
    [ -n "$name" ] || continue
    case "$name" in *"${MODEL_ONLY:-}"*) ;; *) continue ;; esac
    model=$(echo $model)
    overrides=$(echo $overrides)
    expected=$(echo $expected)
    if ! run_one "$name" "$model" "$overrides" "$expected"; then
        echo "run_models: $name: expected '$expected'" >&2
        echo "$name" >>"$build/failed.list"
    fi
done

if [ -s "$build/failed.list" ]; then
    failures=$(wc -l <"$build/failed.list")
    rm -f "$build/failed.list"
    echo "run_models: $failures run(s) did not end as expected" >&2
    exit 1
fi
echo "run_models: all runs ended as expected"
