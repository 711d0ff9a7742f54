#!/usr/bin/env bash
# ============================================================================
# activity_sim.sh : Poppy gate-level bench run with SAIF activity
# ============================================================================
# activity_sim.sh FILELIST TOP LOG FROM_PS SAIF SCOPE [PLUSARG...]
#
# Run from the project's root, where the benches find their case files.

set -euo pipefail

list=$1
top=$2
log=$3
from=$4
saif=$5
scope=$6
shift 6

# The netlist runs at zero delay on the kit's models, and one thread and a
# fixed seed keep runs repeatable. Flops start at a random state drawn from
# that seed, because started at X the cluster top's synthesized netlist never
# raised rx_ready, and the stress run stopped at the bench's watchdog.
options=(-f "$list" --top "$top" -nospecify --timescale 1ns/1ps --threads 1 --seed 1 -initreg random:1)

# FROM_PS "-" runs without activity
if [ "$from" != "-" ]; then
  options+=(--activity "$saif" --activity-scope "$scope" --activity-from "$from")
fi
exec poppy sim "${options[@]}" "$@" > "$log" 2>&1
