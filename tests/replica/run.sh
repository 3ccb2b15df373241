#!/bin/sh
# Builds and runs the replica unit bench; extra arguments go to the run.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/replica_unit
mkdir -p "$work"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -j 2 --top-module replica_tb --Mdir "$work/obj" \
  "$root/rtl/mts_pkg.sv" "$root/rtl/mts_hash.sv" "$root/rtl/mts_clock_gate.sv" \
  "$root/rtl/mts_key_bank.sv" "$root/rtl/mts_result_bank.sv" "$root/rtl/mts_commit_queue.sv" \
  "$root/rtl/mts_replica_hit_bits.sv" "$root/rtl/mts_replica.sv" \
  "$root/tb/models/fakeram_256x64.sv" "$root/tb/models/fakeram7_256x32.sv" \
  "$root/tests/replica/icg_model.sv" "$root/tests/replica/replica_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -40 "$work/build.log"; exit 1; }
cd "$root"
"$work/obj/Vreplica_tb" +verilator+rand+reset+2 "$@"
