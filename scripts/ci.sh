#!/usr/bin/env bash
# Steps of the continuous integration run on the current base, release 1.7,
# each counted as passed or failed. Independent steps run side by side in
# background lanes, so the run takes about as long as the top's function
# checks. Earlier releases are checked at their own commits.
set -uo pipefail

out=build/signoff/ci
results=$out/results
rm -rf "$results"
mkdir -p "$out" "$results"
checks=${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}

# Every step, in the order of the summary. A step that leaves no result, as
# when its lane dies, counts as failed.
steps=(
  repair_sources replica_function engine_repair top_function
  replica_place replica_equivalence replica_early top_synthesis top_early
  power_breakdown release_status
)

# Each step writes a log and a result of its own, so that lanes share no file.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "$(date +%T) $name started"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" > "$results/$name"
  echo "$(date +%T) $name ended with status $status after $((SECONDS - start)) s"
}

# patched sources, which both levels' designs read
step repair_sources make repair-sources

# Lanes are sized to stay within 14 cores. The layout's stages take 8
# threads, so the last lane starts only once they are done.

# function checks of both levels, 3 cores each, and the engine's repair bench
# (about 2 min on 2 cores) after the partition's in the same lane
step top_function signoff run signoff/mts_top_repair.toml --only "$checks" -j 3 --out "$out/top_function" &
{
  step replica_function signoff run signoff/mts_replica_repair.toml --only "$checks" -j 3 --out "$out/replica_function"
  step engine_repair sh tests/engine_repair/run.sh
} &

# Partition through global placement with the stop and floorplan checks, in
# release 1.0's outline, equivalence of its netlist with the RTL, and top
# synthesis
step replica_place make repair-ci-place
step replica_equivalence make repair-equivalence
step top_synthesis make repair-synth-top

# Constraints and taps of the placed partition and constraints of the
# synthesized top, the power breakdown's test and the release status table,
# 4 cores. The table compares commits, so a shallow clone takes the rest of
# its history first, and the step fails if that cannot be had.
{
  step replica_early signoff run signoff/mts_replica_repair.toml --early build/mts_replica_repair/global_place.def -j 4 \
    --out "$out/replica_early"
  step top_early signoff run signoff/mts_top_repair.toml --early build/mts_top_repair/synth/mts_top.v -j 4 \
    --out "$out/top_early"
  step power_breakdown bash tests/power/run.sh
  step release_status bash -c 'if [ "$(git rev-parse --is-shallow-repository)" = true ]; then git fetch --quiet --unshallow || exit 1; fi; make release-status-check'
} &

wait

# summary
echo
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
  echo "=== $name"
  status=none
  seconds=0
  if [ -f "$results/$name" ]; then
    read -r status seconds < "$results/$name"
  fi
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    tail -n 3 "$out/$name.log"
    echo "--- $name passed, $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    if [ -f "$out/$name.log" ]; then
      tail -n 30 "$out/$name.log"
    fi
    echo "--- $name FAILED (status $status, $seconds s), log in $out/$name.log"
  fi
done

# A step run in a lane but missing from the list above counts as failed.
for file in "$results"/*; do
  [ -e "$file" ] || continue
  name=$(basename "$file")
  if [[ " ${steps[*]} " != *" $name "* ]]; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name ran but is not in the step list"
  fi
done

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
