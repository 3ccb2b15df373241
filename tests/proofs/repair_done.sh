#!/usr/bin/env bash
# Proof that survivor 25 of the top's mutant check equals the RTL in every reachable state
set -euo pipefail
source tests/proofs/smt_check.sh

line=${1:-670}
bit=${2:-1}
rtl=${PROOF_RTL:-rtl}
engine=${PROOF_ENGINE:-yices}
out=${PROOF_DIR:-build/proofs}/repair_done
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.txt "$out"/*.smt2

sources=""
for file in mts_pkg.sv mts_clock_gate.sv mts_hash.sv mts_key_bank.sv mts_result_bank.sv mts_engine_search.sv \
            mts_engine_completion.sv mts_config.sv mts_shadow.sv mts_insert_engine.sv; do
  sources+=" $rtl/$file"
done

read="read_verilog -sv -lib tests/proofs/cells.v
read_slang --top mts_insert_engine -I$rtl$sources
proc
flatten
opt_expr -mux_undef
opt_clean"

# the state compare of that case item that selects repair_done
yosys -q -p "$read
select -write $out/cell.txt t:\$eq a:src=*/mts_insert_engine.sv:$line.* %i w:repair_done %ci3 %i" > "$out/select.log" 2>&1
cell=$(sed 's|^[^/]*/||' "$out/cell.txt")
if [ "$(echo $cell | wc -w)" -ne 1 ]; then
  echo "repair_done: FAIL, no single compare of line $line selects repair_done: '$cell'"
  exit 1
fi
echo "repair_done: line $line of $rtl/mts_insert_engine.sv reads '$(sed -n "${line}s/^ *//p" "$rtl/mts_insert_engine.sv")'"

# Whenever repairing is set the engine is in IDLE, REPAIR_READ or
# REPAIR_COMMIT (repair_reach.sh), so these four cases cover every
# reachable state. Flops, clock gates and macros are cut into ports.
cases=("in_repairing.q 1'b0" "in_repairing.q 1'b1 -set in_state.q 4'b0000"
       "in_repairing.q 1'b1 -set in_state.q 4'b1110" "in_repairing.q 1'b1 -set in_state.q 4'b1111")
proofs=""
for index in "${!cases[@]}"; do
  proofs+="tee -o $out/case$index.txt sat -prove-asserts -set ${cases[$index]} miter
"
done

# For the SMT solver each case ties its state inputs to constants.
smt_cases=""
for index in "${!cases[@]}"; do
  read -ra words <<< "${cases[$index]//-set/}"
  smt_cases+="design -load miter
"
  for ((word = 0; word < ${#words[@]}; word += 2)); do
    smt_cases+="delete -input miter/w:${words[word]}
connect -set ${words[word]} ${words[word + 1]} miter
"
  done
  smt_cases+="write_smt2 -wires $out/case$index.smt2
"
done

yosys -p "$read
rename mts_insert_engine gold
copy gold gate
mutate -mode inv -module gate -cell $cell -port \\B -portbit $bit
expose -evert-dff -evert gold/t:*dff* gate/t:*dff* gold/t:ICGx2_ASAP7_75t_L gate/t:ICGx2_ASAP7_75t_L gold/t:fakeram* gate/t:fakeram*
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
design -save miter
$proofs
$smt_cases" > "$out/miter.log" 2>&1 || { echo "repair_done: FAIL, the proof did not run, see $out/miter.log"; exit 1; }

if ! grep -q "Add input inverter at gate\.$cell\.B\[$bit\]" "$out/miter.log"; then
  echo "repair_done: FAIL, the mutation was not applied, see $out/miter.log"
  exit 1
fi

failed=0
for index in "${!cases[@]}"; do
  if grep -q "SAT proof finished - no model found: SUCCESS" "$out/case$index.txt"; then
    echo "repair_done: $cell bit $bit inverted, -set ${cases[$index]}: equivalent"
  else
    echo "repair_done: $cell bit $bit inverted, -set ${cases[$index]}: NOT proved, see $out/case$index.txt"
    failed=1
  fi

  if check_smt "$out/case$index.smt2" "$out/case${index}_$engine.log"; then
    echo "repair_done: $cell bit $bit inverted, -set ${cases[$index]}: equivalent on $engine"
  else
    echo "repair_done: $cell bit $bit inverted, -set ${cases[$index]}: NOT proved on $engine, see $out/case${index}_$engine.log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "repair_done: FAIL after $SECONDS s"
  exit 1
fi
echo "repair_done: PASS on $engine and Yosys SAT in $SECONDS s, the mutant of line $line bit $bit equals the RTL in every state that repair_reach.sh allows"
