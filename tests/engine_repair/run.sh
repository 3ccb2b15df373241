#!/bin/sh
# Builds release 1.7's engine with its repair bench and runs it; extra arguments go to the run.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)

# RTL_DIR and WORK_DIR let a scratch copy of the engine be run against the bench
make -C "$root" --no-print-directory repair-sources
rtl=${RTL_DIR:-$root/build/repair/src/rtl}
work=${WORK_DIR:-$root/build/engine_repair}
if [ ! -f "$rtl/mts_insert_engine.sv" ]; then
  echo "FAIL: release 1.7's sources are missing from $rtl"
  exit 1
fi

mkdir -p "$work"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -j 2 --top-module tb_engine_repair --Mdir "$work/obj" \
  "$rtl/mts_pkg.sv" "$rtl/mts_hash.sv" "$rtl/mts_clock_gate.sv" \
  "$rtl/mts_key_bank.sv" "$rtl/mts_result_bank.sv" \
  "$root/tb/models/fakeram_256x64.sv" "$root/tb/models/fakeram7_256x32.sv" \
  "$root/tests/engine_repair/icg_model.sv" "$rtl/mts_shadow.sv" "$rtl/mts_config.sv" \
  "$rtl/mts_engine_completion.sv" "$rtl/mts_engine_search.sv" \
  "$rtl/mts_insert_engine.sv" "$root/tests/engine_repair/tb_engine_repair.sv" > "$work/build.log" 2>&1 \
  || { tail -40 "$work/build.log"; exit 1; }
"$work/obj/Vtb_engine_repair" +verilator+rand+reset+2 +verilator+quiet "$@" | tee "$work/run.log"
grep -q "^PASS engine repair bench" "$work/run.log"
