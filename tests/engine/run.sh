#!/bin/sh
# Builds and runs the engine unit bench at each search width given (default 2 3 4).
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
widths=${WIDTHS:-"2 3 4"}
for width in $widths; do
  work=$root/build/engine_unit/width$width
  mkdir -p "$work"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -j 2 --top-module tb_engine -GWIDTH=$width --Mdir "$work/obj" \
    "$root/rtl/mts_pkg.sv" "$root/rtl/mts_hash.sv" "$root/rtl/mts_clock_gate.sv" \
    "$root/rtl/mts_key_bank.sv" "$root/rtl/mts_result_bank.sv" \
    "$root/tb/models/fakeram_256x64.sv" "$root/tb/models/fakeram7_256x32.sv" \
    "$root/tests/engine/icg_model.sv" "$root/rtl/mts_shadow.sv" "$root/rtl/mts_config.sv" \
    "$root/rtl/mts_engine_completion.sv" "$root/rtl/mts_engine_search.sv" \
    "$root/rtl/mts_insert_engine.sv" "$root/tests/engine/tb_engine.sv" > "$work/build.log" 2>&1 \
    || { tail -40 "$work/build.log"; exit 1; }
  "$work/obj/Vtb_engine" +verilator+rand+reset+2 "$@" | tee "$work/run.log"
  grep -q "^PASS" "$work/run.log"
done
