#!/usr/bin/env bash
# ============================================================================
# run_powerup.sh : reset power-up proof, listed misses and bad inputs
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-${POWERUP_BUILD_DIR:-$root/build/powerup}}
time_limit=${POWERUP_TIME_LIMIT:-5400}
jobs=${POWERUP_JOBS:-3}

# Tools
for tool in sby yosys yosys-smtbmc yosys-abc yices-smt2 timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "run_powerup: $tool not found" >&2
        exit 1
    fi
done
mkdir -p "$build" || exit 1
rm -f "$build"/*.result

# Runs: task | expected end | check it must fail on
# A "miss" fails on the RTL and is listed in runs/reset_powerup.rst. A "fail"
# is a bad input. Both must stop on the assert line named, so that a run
# that fails for another reason is not taken as expected.
runs='
settle        | pass |
rx            | miss | assert (!rx_accept);
tx            | miss | assert (both_clean);
order         | miss | if (clk_rise && core_reset_past && !core_reset) assert (core_seen_clear && fab_seen_clear);
ports_warm    | pass |
short_pulse   | fail | assert (core_run && fabric_run);
fab_pin_cut   | fail | assert (core_run && fabric_run);
cover         | pass |
rx_hold       | pass |
tx_hold       | miss | assert (both_clean);
order_hold    | miss | if (fab_rise && fab_hold_past && !fab_hold) assert (core_seen_clear && fab_seen_clear);
rx_hold_again | miss | assert (!rx_accept);
rx_hold_short | fail | assert (!rx_accept);
'

# One run
# A time-out, an error or an unknown end fails the run.
run_one() {
    local name=$1 log="$build/$1.log" start status seconds result step line text
    start=$(date +%s)
    (cd "$here" && timeout "$time_limit" sby -f reset_powerup.sby -d "$build/$name" "$name") >"$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))

    step="-"
    text=""
    if [ "$status" -eq 124 ]; then
        result="time-out"
    elif grep -q "DONE (PASS, rc=0)" "$log"; then
        result="pass"
    elif grep -q "DONE (FAIL, rc=2)" "$log"; then
        result="fail"
        line=$(sed -n 's/.*failed assertion .* at reset_powerup_env\.sv:\([0-9]*\)\..* step \([0-9]*\)$/\1 \2/p' "$log" | head -n 1)
        if [ -n "$line" ]; then
            step=${line#* }
            text=$(sed -n "${line% *}p" "$here/reset_powerup_env.sv" | sed 's/^[[:space:]]*//')
        else
            result="no result (no failed assertion named)"
        fi
    else
        result="no result (status $status)"
    fi
    printf '%s|%s|%s|%s\n' "$result" "$seconds" "$step" "$text" >"$build/$name.result"
}

# All runs, or those named in POWERUP_ONLY, at most $jobs at once
names=()
while IFS='|' read -r name expected check; do
    name=$(echo $name)
    [ -n "$name" ] || continue
    case " ${POWERUP_ONLY:-$name} " in *" $name "*) ;; *) continue ;; esac
    names+=("$name")
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        sleep 1
    done
    run_one "$name" &
done <<<"$runs"
wait

if [ "${#names[@]}" -eq 0 ]; then
    echo "run_powerup: no run named '${POWERUP_ONLY:-}'" >&2
    exit 1
fi

# Summary
failures=0
misses=0
printf '%-14s %-9s %-9s %7s %6s  %s\n' "run" "expected" "result" "time" "step" "check"
while IFS='|' read -r name expected check; do
    name=$(echo $name)
    [ -n "$name" ] || continue
    case " ${names[*]} " in *" $name "*) ;; *) continue ;; esac
    expected=$(echo $expected)
    check=$(echo "$check" | sed 's/^[[:space:]]*//; s/[[:space:]]*$//')
    if [ -f "$build/$name.result" ]; then
        IFS='|' read -r result seconds step text <"$build/$name.result"
    else
        result="no result"
        seconds=0
        step="-"
        text=""
    fi
    printf '%-14s %-9s %-9s %6ss %6s  %s\n' "$name" "$expected" "$result" "$seconds" "$step" "$text"
    case "$expected" in
        pass)
            [ "$result" = "pass" ] || failures=$((failures + 1)) ;;
        miss|fail)
            if [ "$result" != "fail" ] || [ "$text" != "$check" ]; then
                echo "run_powerup: $name: expected to fail on '$check'" >&2
                failures=$((failures + 1))
            elif [ "$expected" = "miss" ]; then
                misses=$((misses + 1))
            fi ;;
    esac
done <<<"$runs"

if [ "$failures" -gt 0 ]; then
    echo "run_powerup: $failures run(s) did not end as expected" >&2
    exit 1
fi
echo "run_powerup: all runs ended as expected, $misses listed miss(es) on the RTL"
