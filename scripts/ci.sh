#!/usr/bin/env bash
# Steps of the continuous integration run, each counted as passed or failed.
set -uo pipefail

out=build/signoff/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "$out/$name.log"
    echo "--- $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 30 "$out/$name.log"
    echo "--- $name FAILED, log in $out/$name.log"
  fi
}

# sources: lock, design, bench and mutants at both levels
step replica_function signoff run signoff/mts_replica.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" -j 3 --out "$out/replica_function"
step top_function signoff run signoff/mts_top.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" -j 3 --out "$out/top_function"

# release 1.1: the patched sources, their lock, design, bench and mutants,
# the netlist difference on its test case, and the counter wrap test
step eco_sources make eco-sources
step eco_function signoff run signoff/mts_top_eco.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" -j 3 --out "$out/eco_function"
step eco_difference bash tests/eco/run.sh
step eco_wrap bash tests/eco/bench_deposit.sh

# the 1.1 GHz grade: lock and design of its two configurations, on the
# patched sources (its bench and mutants are release 1.1's, run above)
step grade_replica_design signoff run signoff/mts_replica_1100.toml --only lock,design -j 3 --out "$out/grade_replica_design"
step grade_top_design signoff run signoff/mts_top_1100.toml --only lock,design -j 3 --out "$out/grade_top_design"

# release 1.3: lock and design of the spare base's two configurations and of
# the metal ECO on its patched sources, the ECO's difference on its test case
# and the spare mapping's bad input (the ECO's bench, coverage and mutants are
# left out for time: make signoff runs them)
step metal_sources make metal-sources
step spare_replica_design signoff run signoff/mts_replica_spare.toml --only lock,design -j 3 --out "$out/spare_replica_design"
step spare_top_design signoff run signoff/mts_top_spare.toml --only lock,design -j 3 --out "$out/spare_top_design"
step metal_design signoff run signoff/mts_top_metal.toml --only lock,design -j 3 --out "$out/metal_design"
step metal_difference bash tests/metal/run.sh

# release 1.4: lock and design of its two configurations on the patched
# sources, the whole bench of its top with the new tests, and the power
# breakdown on its test case (bench, coverage and mutants of the partition and
# the mutants of the top are left out for time: make signoff runs them)
step lp_sources make lp-sources
step lp_replica_design signoff run signoff/mts_replica_lp.toml --only lock,design -j 3 --out "$out/lp_replica_design"
step lp_top_design signoff run signoff/mts_top_lp.toml --only lock,design -j 3 --out "$out/lp_top_design"
step lp_bench signoff run signoff/mts_top_lp.toml --only bench -j 3 --out "$out/lp_bench"
step power_breakdown bash tests/power/run.sh

# partition through global placement, with the flow's stop checks and the floorplan check
step replica_place make ci-place-replica

# equivalence of the placed partition netlist with the RTL
step replica_equivalence make equivalence-replica EQUIV_REPLICA_NETLIST=build/mts_replica/global_place.v EQUIV_SCAN=1

# constraints and taps of each level
step replica_early signoff run signoff/mts_replica.toml --early build/mts_replica/global_place.def --out "$out/replica_early"
step top_synthesis make synth-top
step top_early signoff run signoff/mts_top.toml --early build/mts_top/synth/mts_top.v --out "$out/top_early"

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
