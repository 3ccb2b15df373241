#!/usr/bin/env bash
# Steps of the continuous integration run, each counted as passed or failed.
# Independent steps run side by side in background lanes, so the run takes
# about as long as release 1.1's function checks.
set -uo pipefail

out=build/signoff/ci
results=$out/results
rm -rf "$results"
mkdir -p "$out" "$results"
checks=${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}

# Every step, in the order of the summary. A step that leaves no result, as
# when its lane dies, counts as failed.
steps=(
  replica_function top_function
  eco_sources eco_function eco_difference eco_wrap
  grade_replica_design grade_top_design
  metal_sources spare_replica_design spare_top_design metal_design metal_difference
  lp_sources lp_replica_design lp_top_design lp_bench power_breakdown
  spin_sources spin_design spin_bench spin_spare_mapping release_status
  replica_place replica_equivalence replica_early top_synthesis top_early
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

# patched sources of each release
step eco_sources make eco-sources
step metal_sources make metal-sources
step lp_sources make lp-sources
step spin_sources make spin-sources

# Lanes are sized to stay within 14 cores. The layout's stages take 8
# threads, so the last two lanes start only once it is done.

# the top's and release 1.1's function checks, 3 cores each
step top_function signoff run signoff/mts_top.toml --only "$checks" -j 3 --out "$out/top_function" &
step eco_function signoff run signoff/mts_top_eco.toml --only "$checks" -j 3 --out "$out/eco_function" &

# partition through global placement with the stop and floorplan checks,
# equivalence of its netlist with the RTL, and top synthesis
step replica_place make ci-place-replica
step replica_equivalence make equivalence-replica EQUIV_REPLICA_NETLIST=build/mts_replica/global_place.v EQUIV_SCAN=1
step top_synthesis make synth-top

# partition lane, 3 cores: function checks, then constraints and taps of the placed partition
{
  step replica_function signoff run signoff/mts_replica.toml --only "$checks" -j 3 --out "$out/replica_function"
  step replica_early signoff run signoff/mts_replica.toml --early build/mts_replica/global_place.def -j 3 \
    --out "$out/replica_early"
} &

# Release lane, 4 cores. The grade's and the spare base's tops have release
# 1.1's sources and bench, checked above. The bench, coverage and mutants of
# the partition on those sources, of the metal ECO and of release 1.5's
# partition, and the coverage and mutants of the tops of releases 1.5 and
# 1.6, are left out for time (make signoff runs them).
{
  # release 1.1: netlist difference and counter wrap
  step eco_difference bash tests/eco/run.sh
  step eco_wrap bash tests/eco/bench_deposit.sh

  # 1.1 GHz grade
  step grade_replica_design signoff run signoff/mts_replica_1100.toml --only lock,design -j 4 --out "$out/grade_replica_design"
  step grade_top_design signoff run signoff/mts_top_1100.toml --only lock,design -j 4 --out "$out/grade_top_design"

  # release 1.3: spare base, metal ECO and its spare mapping
  step spare_replica_design signoff run signoff/mts_replica_spare.toml --only lock,design -j 4 --out "$out/spare_replica_design"
  step spare_top_design signoff run signoff/mts_top_spare.toml --only lock,design -j 4 --out "$out/spare_top_design"
  step metal_design signoff run signoff/mts_top_metal.toml --only lock,design -j 4 --out "$out/metal_design"
  step metal_difference bash tests/metal/run.sh

  # release 1.5: both levels, the top's bench, power breakdown
  step lp_replica_design signoff run signoff/mts_replica_lp.toml --only lock,design -j 4 --out "$out/lp_replica_design"
  step lp_top_design signoff run signoff/mts_top_lp.toml --only lock,design -j 4 --out "$out/lp_top_design"
  step lp_bench signoff run signoff/mts_top_lp.toml --only bench -j 4 --out "$out/lp_bench"
  step power_breakdown bash tests/power/run.sh

  # release 1.6: the metal spin and its spare mapping's bad input
  step spin_design signoff run signoff/mts_top_lp_metal.toml --only lock,design -j 4 --out "$out/spin_design"
  step spin_bench signoff run signoff/mts_top_lp_metal.toml --only bench -j 4 --out "$out/spin_bench"
  step spin_spare_mapping bash tests/spin/run.sh

  # Release status table. It compares commits, so a shallow clone takes the
  # rest of its history first, and the step fails if that cannot be had.
  step release_status bash -c 'if [ "$(git rev-parse --is-shallow-repository)" = true ]; then git fetch --quiet --unshallow || exit 1; fi; make release-status-check'

  # constraints of the synthesized top
  step top_early signoff run signoff/mts_top.toml --early build/mts_top/synth/mts_top.v -j 4 --out "$out/top_early"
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
