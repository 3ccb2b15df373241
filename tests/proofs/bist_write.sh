#!/usr/bin/env bash
# Proof that survivor 90 of the partition's mutant check, the BIST write select held at 1 in way 0's result bank, changes no output
set -euo pipefail
source tests/proofs/miter_cases.sh

rtl=$(realpath "${1:-rtl}")
engine=${PROOF_ENGINE:-yices}
limit=${PROOF_TIMEOUT:-3600}
proofs=$(realpath tests/proofs)
out=${PROOF_DIR:-build/proofs}/bist_write
mkdir -p "$out"
rm -rf "$out/work" "$out"/*.sby "$out"/*.log "$out"/*.txt "$out"/*.smt2

line=$(grep -n 'assign macro_write = bist_mode ? bist_write : write;' "$rtl/mts_result_bank.sv" | cut -d: -f1 || true)
if [ "$(echo $line | wc -w)" -ne 1 ]; then
  echo "bist_write: FAIL, no single write select in $rtl/mts_result_bank.sv"
  exit 1
fi
echo "bist_write: line $line of $rtl/mts_result_bank.sv reads '$(sed -n "${line}s/^ *//p" "$rtl/mts_result_bank.sv")'"

# reachable states, from the top's ports
sources="mts_pkg.sv mts_clock_gate.sv mts_hash.sv mts_key_bank.sv mts_result_bank.sv mts_commit_queue.sv
mts_replica_hit_bits.sv mts_replica.sv mts_sync.sv mts_reset_sync.sv mts_request_queue.sv mts_engine_search.sv
mts_engine_completion.sv mts_config.sv mts_shadow.sv mts_insert_engine.sv mts_tap.sv mts_mbist.sv
mts_init_control.sv mts_top.sv"
cut="mts_insert_engine mts_request_queue mts_tap"

{
  echo "[options]"
  echo "mode prove"
  echo "depth ${BIST_WRITE_DEPTH:-12}"
  echo "multiclock on"
  echo "timeout $limit"
  echo
  echo "[engines]"
  echo "smtbmc $engine"
  echo
  echo "[script]"
  echo "read_slang --top bist_write_harness" $(printf -- "--blackboxed-module %s " $cut) \
    $sources "replica_models.sv bist_write_harness.sv"
  echo "read_verilog -formal bist_write_clock.v"
  echo "hierarchy -top bist_write_proof"
  echo "delete" $(printf "t:%s " $cut)
  echo "prep -top bist_write_proof"
  echo "flatten"
  echo "setundef -undriven -anyseq"
  echo "setundef -anyseq"
  echo "chformal -lower"
  echo
  echo "[files]"
  for file in $sources; do
    echo "$rtl/$file"
  done
  echo "$proofs/replica_models.sv"
  echo "$proofs/bist_write_harness.sv"
  echo "$proofs/bist_write_clock.v"
} > "$out/bist_write.sby"

failed=0
sby -f -d "$out/work" "$out/bist_write.sby" > "$out/sby.log" 2>&1 || true
grep "summary" "$out/sby.log" | sed 's/^SBY *[0-9:]* \[[^]]*\] summary: /bist_write: /' || true
if tail -n 1 "$out/sby.log" | grep -q "DONE (PASS, rc=0)"; then
  echo "bist_write: reachable states proved on $engine by induction"
else
  echo "bist_write: reachable states NOT proved on $engine, $(tail -n 1 "$out/sby.log"), see $out/sby.log"
  failed=1
fi

# The mutant, on a partition whose flops, clock gates and key banks are cut
# into ports. Each result bank is one edge of the kit's model at its address.
read="read_verilog -sv -lib tests/proofs/cells.v
delete fakeram7_256x32
read_slang --top mts_replica -I$rtl $(for file in mts_pkg.sv mts_clock_gate.sv mts_hash.sv mts_key_bank.sv mts_result_bank.sv \
  mts_commit_queue.sv mts_replica_hit_bits.sv mts_replica.sv; do echo -n "$rtl/$file "; done)$proofs/bist_write_models.sv
proc
flatten
opt_clean"

# the select of way 0's result bank
yosys -q -p "$read
select -write $out/cell.txt t:\$mux a:src=*/mts_result_bank.sv:$line.* %i w:g_bank*0*.u_result_bank.macro_write %ci2 %i" > "$out/select.log" 2>&1 || true
cell=$(sed 's|^[^/]*/||' "$out/cell.txt" 2>/dev/null || true)
if [ "$(echo $cell | wc -w)" -ne 1 ]; then
  echo "bist_write: FAIL, no single write select of way 0's result bank on line $line: '$cell'"
  exit 1
fi

# The last two cases are a BIST read whose stored word is its background,
# which the induction above shows for every such read.
stored="g_bank[0].u_result_bank.u_macro.stored_word"
cases=("all in_in_bist_mode.q 1'b0"
       "all in_in_bist_read.q 1'b0"
       "all in_in_bist_write.q 1'b1"
       "all in_in_bist_mode.q 1'b1 in_in_bist_read.q 1'b1 in_in_bist_write.q 1'b0 in_in_bist_data.q 1'b0 in_$stored.q 32'h00000000"
       "all in_in_bist_mode.q 1'b1 in_in_bist_read.q 1'b1 in_in_bist_write.q 1'b0 in_in_bist_data.q 1'b1 in_$stored.q 32'hffffffff")

cat > "$out/miter.ys" <<EOF
$read
rename mts_replica gold
copy gold gate
mutate -mode const1 -module gate -cell $cell -port \\B -portbit 0
$(cut_commands in_bist_mode in_bist_read in_bist_write in_bist_data $stored)
expose gold/w:*.written_word gate/w:*.written_word gold/w:*.written_address gate/w:*.written_address
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
design -save all
$(case_commands "$out" "${cases[@]}")
EOF
timeout "$limit" yosys -s "$out/miter.ys" > "$out/miter.log" 2>&1 || { echo "bist_write: FAIL, the miter did not run or timed out, see $out/miter.log"; exit 1; }

if ! grep -q "Add input constant 1 at gate\.$cell\.B\[0\]" "$out/miter.log"; then
  echo "bist_write: FAIL, the mutation was not applied, see $out/miter.log"
  exit 1
fi
check_cases "$out" "bist_write: $cell input held at 1" "${cases[@]}" || failed=1

if [ $failed -ne 0 ]; then
  echo "bist_write: FAIL after $SECONDS s"
  exit 1
fi
echo "bist_write: PASS on $engine and Yosys SAT in $SECONDS s, the mutant of line $line has the RTL's outputs in every state reachable from the top's ports"
