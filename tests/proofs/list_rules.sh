#!/usr/bin/env bash
# Every run of the base's top bench with the list port's rules checked at replica 0
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
src=${LIST_RULES_SRC:-build/lp/src}
out=${LIST_RULES_DIR:-build/list_rules}
design=${LIST_RULES_DESIGN:-designs/mts_top_lp.json}
jobs=${LIST_RULES_JOBS:-4}

fail() {
  echo "list rules: FAIL: $1"
  exit 1
}

# The check reaches inside the design, which the sign-off bench may not, so
# it goes into a copy of the bench alone.
[ -f "$src/tb/mts_tb.sv" ] || fail "$src/tb/mts_tb.sv is missing (run make lp-sources first)"
rm -rf "$out"
mkdir -p "$out/src" || fail "cannot make $out"
cp -r "$src/rtl" "$src/tb" "$out/src/"
patch -d "$out/src" -p1 --quiet --no-backup-if-mismatch < lp/tb_rules.patch || fail "lp/tb_rules.patch does not apply"

# sources in the order of the design's file list
files=()
for name in mts_pkg mts_clock_gate mts_hash mts_key_bank mts_result_bank mts_commit_queue \
  mts_replica_hit_bits mts_replica mts_sync mts_reset_sync mts_request_queue mts_engine_search \
  mts_engine_completion mts_config mts_shadow mts_insert_engine mts_tap mts_mbist mts_init_control mts_top; do
  files+=("$out/src/rtl/$name.sv")
done
files+=("$out/src/tb/models/fakeram_256x64.sv" "$out/src/tb/models/fakeram7_256x32.sv" scripts/lint_cells.sv)
files+=("$out/src/tb/mts_bench_pkg.sv" "$out/src/tb/mts_tb.sv")

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module mts_tb -o bench \
  --x-initial unique --x-assign unique -j "$jobs" --Mdir "$out/obj" "${files[@]}" > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; fail "Verilator build failed, see $out/build.log"; }
[ -x "$out/obj/bench" ] || fail "the build left no $out/obj/bench"

# the design's bench runs, several at a time
mapfile -t runs < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")
[ "${#runs[@]}" -gt 0 ] || fail "$design names no bench run"
index=0
for run in "${runs[@]}"; do
  log="$out/run$index.log"
  ( timeout 1800 "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 $run > "$log" 2>&1; echo $? > "$log.status" ) &
  index=$((index + 1))
  if [ $((index % jobs)) -eq 0 ]; then
    wait
  fi
done
wait

# Verilator closes with its own report, each line starting with "- ", so the
# verdict is the last line before it.
failed=0
total=0
index=0
for run in "${runs[@]}"; do
  log="$out/run$index.log"
  status=$(cat "$log.status" 2>/dev/null || echo missing)
  last=$(grep -v -e '^- ' -e '^$' "$log" | grep -v '^list rules: [0-9]* lists checked' | tail -n 1)
  checked=$(sed -n 's/^list rules: \([0-9]*\) lists checked.*/\1/p' "$log" | tail -n 1)
  if [ "$status" != 0 ] || [ "$last" != "BENCH PASS" ] || [ -z "$checked" ] || grep -q 'list rules: list' "$log"; then
    grep -E '^(error|BENCH FAIL|%Error|list rules: list)' "$log" | head -n 5
    echo "list rules: $run: FAIL, exit $status, last line '$last', see $log"
    failed=1
  else
    echo "list rules: $run: pass, $checked lists checked"
    total=$((total + checked))
  fi
  index=$((index + 1))
done
[ $failed -eq 0 ] || fail "a bench run broke the list rules or did not pass"
echo "list rules: PASS: ${#runs[@]} runs, $total lists checked at replica 0"
