#!/usr/bin/env bash
# Proof that survivor 92 of the partition's mutant check, match_hit[0] held at 0 in the result select, changes no output
set -euo pipefail
source tests/proofs/miter_cases.sh

rtl=$(realpath "${1:-rtl}")
engine=${PROOF_ENGINE:-yices}
limit=${PROOF_TIMEOUT:-3600}
proofs=$(realpath tests/proofs)
out=${PROOF_DIR:-build/proofs}/select
unique=${SELECT_UNIQUE_LISTS:-1}
reset_low=${SELECT_RESET_LOW:-8}
mkdir -p "$out"
rm -rf "$out"/*.log "$out"/*.txt "$out"/cell*

line=$(grep -n 'select\[way\] = select\[way\] & ~match_hit\[lower\];' "$rtl/mts_replica.sv" | cut -d: -f1 || true)
if [ "$(echo $line | wc -w)" -ne 1 ]; then
  echo "select: FAIL, no single priority term in $rtl/mts_replica.sv"
  exit 1
fi
echo "select: line $line of $rtl/mts_replica.sv reads '$(sed -n "${line}s/^ *//p" "$rtl/mts_replica.sv")'"

# An induction of one harness; SBY's last line is "DONE (PASS, rc=0)" only
# for a complete proof.
induction() {
  local name=$1 top=$2 harness=$3 depth=$4 parameters=$5 sources=$6 cut=$7 file
  mkdir -p "$out/$name"
  {
    echo "[options]"
    echo "mode prove"
    echo "depth $depth"
    echo "multiclock on"
    echo "timeout $limit"
    echo
    echo "[engines]"
    echo "smtbmc $engine"
    echo
    echo "[script]"
    echo "read_slang --top $harness $parameters" $(for file in $cut; do echo "--blackboxed-module $file"; done) $sources \
      "replica_models.sv select_harness.sv"
    echo "read_verilog -formal select_clock.v"
    echo "hierarchy -top $top"
    if [ -n "$cut" ]; then
      echo "delete" $(printf "t:%s " $cut)
    fi
    echo "prep -top $top"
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
    echo "$proofs/select_harness.sv"
    echo "$proofs/select_clock.v"
  } > "$out/$name/$name.sby"
  sby -f -d "$out/$name/work" "$out/$name/$name.sby" > "$out/$name/sby.log" 2>&1 || true
  grep "summary" "$out/$name/sby.log" | sed "s/^SBY *[0-9:]* \[[^]]*\] summary: /select: $name: /" || true
  if tail -n 1 "$out/$name/sby.log" | grep -q "DONE (PASS, rc=0)"; then
    echo "select: $name proved on $engine by induction"
  else
    echo "select: $name NOT proved on $engine, $(tail -n 1 "$out/$name/sby.log"), see $out/$name/sby.log"
    failed=1
  fi
}

# One layer of the replica's invariants (select_harness), proved by
# induction with the layers below it that it needs assumed. The partition's
# clock gates become enables first, so the solver takes one step a cycle.
# Yices gets the design as gates, since it stalls on the word-level form of
# the queue's key words, and z3 gets the word-level form, which it finishes
# where the gates stall it.
layer() {
  local layer=$1 work="$out/layer$1" file form=""
  if [ "$engine" = yices ]; then
    form="--syn"
  fi
  mkdir -p "$work"
  if ! yosys -q -p "read_slang --top select_harness -G UNIQUE_LISTS=$unique -G LAYER=$layer --blackboxed-module ICGx2_ASAP7_75t_L $(for file in $partition; do echo -n "$rtl/$file "; done) $proofs/replica_models.sv $proofs/select_harness.sv
hierarchy -top select_harness
proc
flatten
opt_clean -purge
write_rtlil $work/gated.il" > "$work/front.log" 2>&1 \
     || ! python3 "$proofs/gate_enables.py" "$work/gated.il" "$work/model.il" > "$work/gates.log" 2>&1; then
    echo "select: layer $layer NOT proved, its model was not built, see $work"
    failed=1
    return
  fi
  {
    echo "[options]"
    echo "mode prove"
    echo "depth 2"
    echo "timeout $limit"
    echo
    echo "[engines]"
    echo "smtbmc $form --nounroll $engine"
    echo
    echo "[script]"
    echo "read_rtlil model.il"
    echo "prep -top select_harness"
    echo "setundef -undriven -anyseq"
    echo "setundef -anyseq"
    echo "chformal -lower"
    echo
    echo "[files]"
    echo "$work/model.il"
  } > "$work/layer$layer.sby"
  sby -f -d "$work/work" "$work/layer$layer.sby" > "$work/sby.log" 2>&1 || true
  if tail -n 1 "$work/sby.log" | grep -q "DONE (PASS, rc=0)"; then
    echo "select: layer $layer proved on $engine by induction in $(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$/\1/p' "$work/sby.log") s"
  else
    grep "summary" "$work/sby.log" | sed "s/^SBY *[0-9:]* \[[^]]*\] summary: /select: layer $layer: /" || true
    echo "select: layer $layer NOT proved on $engine, $(tail -n 1 "$work/sby.log"), see $work/sby.log"
    failed=1
  fi
}

# The reachable states come in two parts. The first (select_pins_harness)
# shows from the top's ports, with the partitions cut out, that the
# partition's BIST mode pin is high only with its reset pin. The second takes
# that as the rule of the pins of a partition alone and shows in seven layers
# that the places of one bucket in each way never hold a key twice.
partition="mts_pkg.sv mts_clock_gate.sv mts_hash.sv mts_key_bank.sv mts_result_bank.sv mts_commit_queue.sv
mts_replica_hit_bits.sv mts_replica.sv"
top="$partition mts_sync.sv mts_reset_sync.sv mts_request_queue.sv mts_engine_search.sv mts_engine_completion.sv
mts_config.sv mts_shadow.sv mts_insert_engine.sv mts_tap.sv mts_mbist.sv mts_init_control.sv mts_top.sv"

failed=0
rm -rf "$out/pins" "$out/replica" "$out"/layer*
induction pins select_pins_proof select_pins_harness 12 "-G MIN_RESET=$reset_low" "$top" \
  "mts_insert_engine mts_request_queue mts_tap mts_replica"
for layer in 0 1 2 3 4 5 6; do
  layer "$layer"
done

# the mutants, on a partition whose flops, clock gates and macros are cut into ports
read="read_verilog -sv -lib tests/proofs/cells.v
read_slang --top mts_replica -I$rtl $(for file in mts_pkg.sv mts_clock_gate.sv mts_hash.sv mts_key_bank.sv mts_result_bank.sv \
  mts_commit_queue.sv mts_replica_hit_bits.sv mts_replica.sv; do echo -n "$rtl/$file "; done)
proc
flatten
opt_clean"

# The inversions of way 0's match on the line, one for each higher way. A
# netlist that merges them has one inversion for all three, so the three
# held at 0 together are proved as well as each alone.
yosys -q -p "$read
tee -q -o $out/inversions.txt dump t:\$not a:src=*/mts_replica.sv:$line.* %i" > "$out/select.log" 2>&1 || true
cells=$(awk '$1 == "cell" { cell = $3 } $1 == "connect" && $2 == "\\A" && $3 == "\\match_hit" && $4 == "[0]" { print cell }' \
  "$out/inversions.txt" 2>/dev/null | tr '\n' ' ' || true)
if [ "$(echo $cells | wc -w)" -ne 3 ]; then
  echo "select: FAIL, $(echo $cells | wc -w) inversions of match_hit[0] on line $line instead of 3"
  exit 1
fi
echo "select: inversions of match_hit[0] on line $line: $cells"

# at most one way matches
cases=("all in_match_hit.q 4'b0000" "all in_match_hit.q 4'b0001" "all in_match_hit.q 4'b0010"
       "all in_match_hit.q 4'b0100" "all in_match_hit.q 4'b1000")

for mutant in $cells "$cells"; do
  name=$(echo $mutant | tr -d '$' | tr ' ' '_')
  work="$out/cell$name"
  mkdir -p "$work"
  mutations=""
  for cell in $mutant; do
    mutations+="mutate -mode const0 -module gate -cell $cell -port \\A -portbit 0
"
  done
  cat > "$work/miter.ys" <<EOF
$read
rename mts_replica gold
copy gold gate
$mutations
$(cut_commands match_hit)
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
design -save all
$(case_commands "$work" "${cases[@]}")
EOF
  if ! timeout "$limit" yosys -s "$work/miter.ys" > "$work/miter.log" 2>&1; then
    echo "select: FAIL, the miter of $mutant did not run or timed out, see $work/miter.log"
    failed=1
    continue
  fi
  for cell in $mutant; do
    if ! grep -q "Add input constant 0 at gate\.$cell\.A\[0\]" "$work/miter.log"; then
      echo "select: FAIL, the mutation of $cell was not applied, see $work/miter.log"
      failed=1
      continue 2
    fi
  done
  check_cases "$work" "select: $mutant held at 0" "${cases[@]}" || failed=1
done

if [ $failed -ne 0 ]; then
  echo "select: FAIL after $SECONDS s"
  exit 1
fi
echo "select: PASS on $engine and Yosys SAT in $SECONDS s, the inversions of match_hit[0] on line $line, each alone and all three together, held at 0 give the RTL's outputs from the partition's first reset on, while its pins keep the top's rules and its lists the engine's"
