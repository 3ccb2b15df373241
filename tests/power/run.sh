#!/usr/bin/env bash
# Power breakdown on the hand-made run tests/power/tiny and on broken copies of it
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${POWER_TEST_DIR:-build/tests/power}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

verdict() {
  if [ "$1" = 0 ]; then
    echo "power breakdown: PASS: $2"
    passed=$((passed + 1))
  else
    echo "power breakdown: FAIL: $2, see $out"
    failed=$((failed + 1))
  fi
}

breakdown() {
  python3 scripts/power_breakdown.py "$@" --config tests/power/tiny.toml
}

# good run
breakdown tests/power/tiny --json "$out/good.json" > "$out/good.log" 2>&1
status=$?
grep -Eq '^SRAM macros, clock pin +1 +1\.000 ' "$out/good.log" \
  && grep -Eq '^SRAM macros, the rest +1 +0\.362 ' "$out/good.log" \
  && grep -Eq '^hardened partitions +1 +2\.500 ' "$out/good.log" \
  && grep -Eq '^clock network +2 +0\.181 ' "$out/good.log" \
  && grep -Eq '^combinational logic +3 +0\.025 ' "$out/good.log" \
  && grep -Eq '^residual +0\.000 ' "$out/good.log" \
  && grep -q 'clocks.log lists the same 2 clock cells' "$out/good.log" \
  && python3 -c "import json, sys; sys.exit(abs(json.load(open('$out/good.json'))['groups_mw']['sram_clock'] - 1.0) > 1e-9)"
verdict $((status + $?)) "the tiny run breaks down into its known groups with no residual"

breakdown tests/power/tiny --compare tests/power/tiny --compare-config tests/power/tiny.toml > "$out/compare.log" 2>&1
status=$?
grep -Eq '^power_mw +4\.104 +4\.104 +0\.000$' "$out/compare.log"
verdict $((status + $?)) "a run compared with itself differs by nothing"

# broken copies: each must stop with its own message
broken() {
  local name=$1 says=$2
  rm -rf "$out/$name"
  cp -r tests/power/tiny "$out/$name"
  shift 2
  "$@" "$out/$name"
  if breakdown "$out/$name" > "$out/$name.log" 2>&1; then
    verdict 1 "$name passed"
  else
    [ "$(wc -l < "$out/$name.log")" = 1 ] && grep -q "$says" "$out/$name.log"
    verdict $? "$name stops with '$says'"
  fi
}

unparsable() { echo "u_odd 0.0 0.0" >> "$1/power/instances.tsv"; }
short_sum() { sed -i 's/"power_mw": 4.10425/"power_mw": 4.2/' "$1/report.json"; }
no_figure() { sed -i '/"workload_ns"/d; s/"macro_power_mw": 3.862,/"macro_power_mw": 3.862/' "$1/report.json"; }
odd_cell() { printf 'u_odd\tMYSTERYx1_ASAP7_75t_L\t0.0\t0.0\t0.0\t0.0\n' >> "$1/power/instances.tsv"; }
no_activity() { rm "$1/activity/activity.tcl"; }

broken unparsable_line "instances.tsv:13: cannot parse" unparsable
broken sum_short "miss power_mw 4.200 by" short_sum
broken missing_figure "has no figure workload_ns" no_figure
broken unknown_cell "cannot classify cell MYSTERYx1_ASAP7_75t_L" odd_cell
broken missing_activity "missing file .*activity.tcl" no_activity

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
