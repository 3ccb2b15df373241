#!/bin/bash
# Four-state run of a small bench from unknown registers: four_state.sh FILELIST TOP LOG
set -euo pipefail

filelist=$1
top=$2
log=$3

# Registers and memories start at X, which is the simulator's default in
# four states, so no start option is given.
status=0
poppy sim -f "$filelist" --top "$top" --seed 1 > "$log" 2>&1 || status=$?
exit $status
