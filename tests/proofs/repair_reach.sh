#!/usr/bin/env bash
# Proof from the top's ports that the engine never reaches BAD_WAIT, nor FLUSH_CHECK while repairing
set -euo pipefail

rtl=$(realpath "${1:-rtl}")
engine=${PROOF_ENGINE:-yices}
proofs=$(realpath tests/proofs)
out=${PROOF_DIR:-build/proofs}/repair_reach
mkdir -p "$out"
rm -rf "$out/work" "$out/repair_reach.sby"

sources="mts_pkg.sv mts_clock_gate.sv mts_hash.sv mts_key_bank.sv mts_result_bank.sv mts_sync.sv mts_reset_sync.sv
mts_engine_search.sv mts_engine_completion.sv mts_config.sv mts_shadow.sv mts_insert_engine.sv mts_mbist.sv
mts_init_control.sv mts_top.sv"

{
  echo "[options]"
  echo "mode prove"
  echo "depth 12"
  echo "multiclock on"
  echo "timeout ${PROOF_TIMEOUT:-3600}"
  echo
  echo "[engines]"
  echo "smtbmc $engine"
  echo
  echo "[script]"
  echo "read_slang --top repair_harness" $sources "repair_models.sv repair_harness.sv"
  echo "read_verilog -formal repair_clock.v"
  echo "prep -top repair_proof"
  echo "flatten"
  echo "setundef -undriven -anyseq"
  echo "setundef -anyseq"
  echo "chformal -lower"
  echo
  echo "[files]"
  for file in $sources; do
    echo "$rtl/$file"
  done
  echo "$proofs/repair_models.sv"
  echo "$proofs/repair_harness.sv"
  echo "$proofs/repair_clock.v"
} > "$out/repair_reach.sby"

# The last line of a finished run is "DONE (PASS, rc=0)" only for a
# complete proof; a failed base case or step, a time-out, or an error, ends
# otherwise.
sby -f -d "$out/work" "$out/repair_reach.sby" > "$out/sby.log" 2>&1 || true
grep "summary" "$out/sby.log" | sed 's/^SBY *[0-9:]* \[[^]]*\] summary: /repair_reach: /'
if tail -n 1 "$out/sby.log" | grep -q "DONE (PASS, rc=0)"; then
  echo "repair_reach: PASS on $engine, proved by induction in $SECONDS s"
else
  echo "repair_reach: FAIL on $engine after $SECONDS s, $(tail -n 1 "$out/sby.log"), see $out/sby.log"
  exit 1
fi
