#!/bin/sh
# Build and run the shared logic bench with the stand-in engine and replicas
set -e
cd "$(dirname "$0")/../.."
out=build/top_unit
mkdir -p $out

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top_logic -Mdir $out/obj_dir -o tb_top_logic \
  rtl/mts_pkg.sv rtl/mts_sync.sv rtl/mts_clock_gate.sv \
  rtl/mts_key_bank.sv rtl/mts_result_bank.sv \
  tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
  scripts/lint_cells.sv \
  tests/test_logic/replica_stand_in.sv tests/test_logic/engine_stand_in.sv \
  rtl/mts_reset_sync.sv rtl/mts_init_control.sv rtl/mts_mbist.sv \
  rtl/mts_tap.sv rtl/mts_request_queue.sv rtl/mts_top.sv \
  tests/test_logic/tb_top_logic.sv

$out/obj_dir/tb_top_logic
