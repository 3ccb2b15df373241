#!/usr/bin/env bash
# Counter wrap test of release 1.1, on the patched sources built with counter deposits
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
src=${BENCH_DEPOSIT_SRC:-build/eco/src}
out=${BENCH_DEPOSIT_DIR:-build/eco_bench_deposit}

fail() {
  echo "bench deposit: FAIL: $1"
  exit 1
}

# sources in the order of the design's file list
files=()
for name in mts_pkg mts_clock_gate mts_hash mts_key_bank mts_result_bank mts_commit_queue \
  mts_replica_hit_bits mts_replica mts_sync mts_reset_sync mts_request_queue mts_engine_search \
  mts_engine_completion mts_config mts_shadow mts_insert_engine mts_tap mts_mbist mts_init_control mts_top; do
  files+=("$src/rtl/$name.sv")
done
files+=("$src/tb/models/fakeram_256x64.sv" "$src/tb/models/fakeram7_256x32.sv" scripts/lint_cells.sv)
files+=("$src/tb/mts_bench_pkg.sv" "$src/tb/mts_tb.sv")
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "$file is missing (run make eco-sources first)"
done

# build
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY +define+MTS_BENCH_DEPOSIT --top-module mts_tb -o bench \
  --x-initial unique --x-assign unique -j 4 --Mdir "$out/obj" "${files[@]}" > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; fail "Verilator build failed, see $out/build.log"; }
[ -x "$out/obj/bench" ] || fail "the build left no $out/obj/bench"

# run
timeout 600 "$out/obj/bench" +verilator+seed+1 +test=clear_wrap +period_ns=1 > "$out/clear_wrap.log" 2>&1
status=$?

# Verilator closes with its own report, each line starting with "- ", so the
# verdict is the last line before it.
last=$(grep -v -e '^- ' -e '^$' "$out/clear_wrap.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  grep -E '^(error|BENCH FAIL|%Error)' "$out/clear_wrap.log" | head -n 20
  fail "clear_wrap exit status $status, last line '$last', see $out/clear_wrap.log"
fi
grep '^clear_wrap' -A 2 "$out/clear_wrap.log"
echo "bench deposit: PASS: clear_wrap, $(grep -o 'walltime [0-9.]* s' "$out/clear_wrap.log")"
