#!/usr/bin/env bash
# Proof that read and clear counts every event of every counter exactly once
set -euo pipefail

rtl=$(realpath "${1:-build/eco/src/rtl}")
engine=${PROOF_ENGINE:-yices}
proofs=$(realpath tests/proofs)
out=${PROOF_DIR:-build/proofs}/clear
mkdir -p "$out"
rm -rf "$out"/counter*

if ! grep -q "read_clear" "$rtl/mts_config.sv"; then
  echo "clear: FAIL, $rtl/mts_config.sv has no read and clear (run make eco-sources)"
  exit 1
fi

# The clock gate's cell model comes from the repair proof's stand-ins, whose
# other modules are not instantiated here.
sources="mts_pkg.sv mts_clock_gate.sv mts_config.sv"

# One induction for each counter. With all fifteen in one model yices did
# not finish the induction in 30 minutes, while each counter alone takes a
# second or two.
failed=""
for counter in ${CLEAR_COUNTERS:-$(seq 1 15)}; do
  work="$out/counter$counter"
  mkdir -p "$work"
  {
    echo "[options]"
    echo "mode prove"
    echo "depth ${CLEAR_DEPTH:-4}"
    echo "multiclock on"
    echo "timeout ${PROOF_TIMEOUT:-3600}"
    echo
    echo "[engines]"
    echo "smtbmc $engine"
    echo
    echo "[script]"
    echo "read_slang --top clear_harness -G COUNTER=$counter" $sources "repair_models.sv clear_harness.sv"
    echo "read_verilog -formal clear_clock.v"
    echo "prep -top clear_proof"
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
    echo "$proofs/clear_harness.sv"
    echo "$proofs/clear_clock.v"
  } > "$work/clear.sby"

  # Only "DONE (PASS, rc=0)" on the last line is a complete proof.
  start=$SECONDS
  sby -f -d "$work/work" "$work/clear.sby" > "$work/sby.log" 2>&1 || true
  if tail -n 1 "$work/sby.log" | grep -q "DONE (PASS, rc=0)"; then
    echo "clear: counter $counter proved in $((SECONDS - start)) s"
  else
    echo "clear: counter $counter NOT proved after $((SECONDS - start)) s, $(tail -n 1 "$work/sby.log")"
    grep "summary: .*\(returned\|failed assertion\)" "$work/sby.log" | sed 's/^SBY *[0-9:]* \[[^]]*\] summary: /clear:   /' || true
    failed+=" $counter"
  fi
done

if [ -n "$failed" ]; then
  echo "clear: FAIL on $engine after $SECONDS s, counters not proved:$failed, see $out/counter*/sby.log"
  exit 1
fi
echo "clear: PASS on $engine, every counter proved by induction in $SECONDS s"
