#!/bin/sh
# Build and run the shared logic bench, with stand-ins for the engine and
# replicas, or with the real ones when called with "real"
set -e
cd "$(dirname "$0")/../.."

units="tests/test_logic/replica_stand_in.sv tests/test_logic/engine_stand_in.sv"
defines=""
out=build/top_unit/stand_in
if [ "$1" = real ]; then
  units=$(ls rtl/*.sv | grep -v -e mts_pkg.sv -e mts_top.sv)
  defines="+define+REAL_UNITS"
  out=build/top_unit/real
fi
mkdir -p $out

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style $defines \
  --top-module tb_top_logic -Mdir $out -o tb_top_logic \
  rtl/mts_pkg.sv rtl/mts_sync.sv rtl/mts_clock_gate.sv \
  rtl/mts_key_bank.sv rtl/mts_result_bank.sv rtl/mts_hash.sv \
  tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
  scripts/lint_cells.sv $units \
  rtl/mts_reset_sync.sv rtl/mts_init_control.sv rtl/mts_mbist.sv \
  rtl/mts_tap.sv rtl/mts_request_queue.sv rtl/mts_top.sv \
  tests/test_logic/tb_top_logic.sv

$out/tb_top_logic
