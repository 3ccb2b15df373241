#!/usr/bin/env bash
# Proof that survivor 101 of the partition's mutant check, in_reset held at 0 in the load of read_valid, changes no result that counts
set -euo pipefail
source tests/proofs/miter_cases.sh

rtl=$(realpath "${1:-rtl}")
engine=${PROOF_ENGINE:-yices}
limit=${PROOF_TIMEOUT:-3600}
proofs=$(realpath tests/proofs)
out=${PROOF_DIR:-build/proofs}/read_valid
reset_low=${READ_VALID_RESET_LOW:-8}
mkdir -p "$out"
rm -rf "$out/work" "$out"/*.sby "$out"/*.log "$out"/*.txt "$out"/*.smt2

line=$(grep -n 'read_valid <= hash_valid & ~in_reset;' "$rtl/mts_replica.sv" | cut -d: -f1 || true)
if [ "$(echo $line | wc -w)" -ne 1 ]; then
  echo "read_valid: FAIL, no single load of read_valid in $rtl/mts_replica.sv"
  exit 1
fi
echo "read_valid: line $line of $rtl/mts_replica.sv reads '$(sed -n "${line}s/^ *//p" "$rtl/mts_replica.sv")'"

# reachable states, from the top's ports
sources="mts_pkg.sv mts_clock_gate.sv mts_hash.sv mts_key_bank.sv mts_result_bank.sv mts_commit_queue.sv
mts_replica_hit_bits.sv mts_replica.sv mts_sync.sv mts_reset_sync.sv mts_request_queue.sv mts_engine_search.sv
mts_engine_completion.sv mts_config.sv mts_shadow.sv mts_insert_engine.sv mts_tap.sv mts_mbist.sv
mts_init_control.sv mts_top.sv"
cut="mts_insert_engine mts_request_queue mts_tap"

{
  echo "[options]"
  echo "mode prove"
  echo "depth 12"
  echo "multiclock on"
  echo "timeout $limit"
  echo
  echo "[engines]"
  echo "smtbmc $engine"
  echo
  echo "[script]"
  echo "read_slang --top read_valid_harness -G MIN_RESET=$reset_low" $(printf -- "--blackboxed-module %s " $cut) \
    $sources "replica_models.sv read_valid_harness.sv"
  echo "read_verilog -formal read_valid_clock.v"
  echo "hierarchy -top read_valid_proof"
  echo "delete" $(printf "t:%s " $cut)
  echo "prep -top read_valid_proof"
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
  echo "$proofs/read_valid_harness.sv"
  echo "$proofs/read_valid_clock.v"
} > "$out/read_valid.sby"

failed=0
sby -f -d "$out/work" "$out/read_valid.sby" > "$out/sby.log" 2>&1 || true
grep "summary" "$out/sby.log" | sed 's/^SBY *[0-9:]* \[[^]]*\] summary: /read_valid: /' || true
if tail -n 1 "$out/sby.log" | grep -q "DONE (PASS, rc=0)"; then
  echo "read_valid: reachable states proved on $engine by induction"
else
  echo "read_valid: reachable states NOT proved on $engine, $(tail -n 1 "$out/sby.log"), see $out/sby.log"
  failed=1
fi

# the partition, with flops, clock gates and macros cut into ports
kept="in_reset hash_valid read_valid match_valid match_hit match_tag match_result"
read="read_verilog -sv -lib tests/proofs/cells.v
read_slang --top mts_replica -I$rtl $(for file in mts_pkg.sv mts_clock_gate.sv mts_hash.sv mts_key_bank.sv mts_result_bank.sv \
  mts_commit_queue.sv mts_replica_hit_bits.sv mts_replica.sv; do echo -n "$rtl/$file "; done)
proc
flatten"

yosys -q -p "$read
setattr -set keep 1 $(printf "w:%s " $kept)
opt_clean -purge
select -write $out/cell.txt t:\$not a:src=*/mts_replica.sv:$line.* %i
select -write $out/cone.txt t:\$not a:src=*/mts_replica.sv:$line.* %i %co* t:*dff* %i %co1:+[Q] w:* %i" > "$out/select.log" 2>&1 || true
cell=$(sed 's|^[^/]*/||' "$out/cell.txt" 2>/dev/null || true)
if [ "$(echo $cell | wc -w)" -ne 1 ]; then
  echo "read_valid: FAIL, no single inversion on line $line: '$cell'"
  exit 1
fi

# The mutant can only differ in the registers downstream of read_valid. The
# case split lets exactly these differ, so any other one stops the proof.
cone=$(sed 's|^[^/]*/||' "$out/cone.txt" | sort | tr '\n' ' ')
echo "read_valid: registers behind the mutant: $cone"
for register in $cone; do
  case $register in
    read_valid|match_valid|result_valid|match_tag|match_result|result_tag|result_data) ;;
    *) echo "read_valid: FAIL, $register is behind the mutant and the case split does not cover it"; exit 1 ;;
  esac
done

# The match gate of release 1.4 loads on read_valid, so its enable is left
# out of the compare where the match registers may differ.
match_gate=""
if grep -q "u_match_gate" "$rtl/mts_replica.sv"; then
  match_gate="u_match_gate.u_cell.ENA"
fi

# One miter for each set of registers that may differ (read_valid_harness.sv
# names them): none, read_valid and all behind it, the match registers and
# the result words, or the result words alone. The outputs and next values
# that may differ there are left out, and each case ties the registers that
# the induction proves low while they differ. Where the load of read_valid
# differs, in reset with a lookup in the hash stage, its next value is left
# out too.
cases=()
miters=""
for apart in shared apart_match apart_result; do
  case $apart in
    shared) ties=""; registers=""; unchecked="" ;;
    apart_match) ties=" in_match_valid.q 1'b0 in_match_hit.q 4'b0000 in_result_valid.q 1'b0"
      registers="match_tag 8 match_result 64 result_tag 8 result_data 16"; unchecked="result_tag.d result_tag result_data" ;;
    apart_result) ties=" in_result_valid.q 1'b0"; registers="result_tag 8 result_data 16"; unchecked="result_tag result_data" ;;
  esac
  cases+=("$apart in_in_reset.q 1'b0$ties" "$apart in_hash_valid.q 1'b0$ties"
          "${apart}_without_next in_in_reset.q 1'b1 in_hash_valid.q 1'b1$ties")
  for next in "" _without_next; do
    miters+="design -load cut
$(apart_commands $registers)
$(unchecked_commands $unchecked ${next:+read_valid.d})
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
design -save $apart$next
"
  done
done
cases+=("apart_read in_in_reset.q 1'b1 in_hash_valid.q 1'b0 in_match_valid.q 1'b0 in_match_hit.q 4'b0000 in_result_valid.q 1'b0")

cat > "$out/miter.ys" <<EOF
$read
rename mts_replica gold
copy gold gate
mutate -mode const0 -module gate -cell $cell -port \\A -portbit 0
$(cut_commands $kept)
design -save cut
$miters
design -load cut
$(apart_commands read_valid 1 match_tag 8 match_result 64 result_tag 8 result_data 16)
$(unchecked_commands $match_gate result_tag.d result_tag result_data)
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
design -save apart_read
$(case_commands "$out" "${cases[@]}")
EOF
timeout "$limit" yosys -s "$out/miter.ys" > "$out/miter.log" 2>&1 || { echo "read_valid: FAIL, the miters did not run or timed out, see $out/miter.log"; exit 1; }

if ! grep -q "Add input constant 0 at gate\.$cell\.A\[0\]" "$out/miter.log"; then
  echo "read_valid: FAIL, the mutation was not applied, see $out/miter.log"
  exit 1
fi
check_cases "$out" "read_valid: $cell input held at 0" "${cases[@]}" || failed=1

if [ $failed -ne 0 ]; then
  echo "read_valid: FAIL after $SECONDS s"
  exit 1
fi
echo "read_valid: PASS on $engine and Yosys SAT in $SECONDS s, the mutant of line $line has the RTL's outputs from the power-up reset on, but for result_tag and result_data while result_valid is low"
