#!/bin/sh
# Build and run the shared logic bench from a random start state, with
# stand-ins for the engine and replicas, or with the real ones when called
# with "real". SEED picks the start state.
set -e
cd "$(dirname "$0")/../.."

if [ "$1" = real ]; then
  sources="rtl/mts_pkg.sv $(ls rtl/*.sv | grep -v mts_pkg.sv)"
  defines="+define+REAL_UNITS"
  out=build/top_unit/real
else
  sources="rtl/mts_pkg.sv rtl/mts_sync.sv rtl/mts_clock_gate.sv
    rtl/mts_key_bank.sv rtl/mts_result_bank.sv
    tests/test_logic/replica_stand_in.sv tests/test_logic/engine_stand_in.sv
    rtl/mts_reset_sync.sv rtl/mts_init_control.sv rtl/mts_mbist.sv
    rtl/mts_tap.sv rtl/mts_request_queue.sv rtl/mts_top.sv"
  defines=""
  out=build/top_unit/stand_in
fi
mkdir -p $out

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique $defines \
  --top-module tb_top_logic -Mdir $out -o tb_top_logic \
  $sources tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
  scripts/lint_cells.sv tests/test_logic/tb_top_logic.sv

$out/tb_top_logic +verilator+rand+reset+2 +verilator+seed+${SEED:-1}
