#!/usr/bin/env bash
# Proof that survivor 13 of the top's mutant check changes nothing
set -euo pipefail
source tests/proofs/smt_check.sh

bit=${1:-1}
rtl=${PROOF_RTL:-rtl}
engine=${PROOF_ENGINE:-yices}
out=${PROOF_DIR:-build/proofs}/head_done
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.smt2 "$out"/cells.txt

read="read_verilog -sv -lib tests/proofs/cells.v
read_slang --top mts_engine_completion -I$rtl $rtl/mts_pkg.sv $rtl/mts_clock_gate.sv $rtl/mts_engine_completion.sv
proc
opt_clean"

# subtractions of line 70, one a replica
yosys -q -p "$read
select -write $out/cells.txt t:\$sub a:src=*/mts_engine_completion.sv:70.* %i" > "$out/select.log" 2>&1
cells=$(sed 's|^[^/]*/||' "$out/cells.txt")
count=$(echo $cells | wc -w)
if [ "$count" -ne 4 ]; then
  echo "head_done: FAIL, $count subtractions found at mts_engine_completion.sv:70 instead of 4"
  exit 1
fi

# Every flop and clock gate is cut into ports, so one combinational proof
# compares each next state, clock enable and output from every state. Yosys
# proves it with its own SAT solver and the SMT solver checks the same miter.
failed=0
for cell in $cells; do
  log="$out/cell${cell#\$}.log"
  smt="$out/cell${cell#\$}.smt2"
  if yosys -p "$read
rename mts_engine_completion gold
copy gold gate
mutate -mode const0 -module gate -cell $cell -port \\Y -portbit $bit
flatten gold gate
expose -evert-dff -evert gold/t:*dff* gate/t:*dff* gold/t:ICGx2_ASAP7_75t_L gate/t:ICGx2_ASAP7_75t_L
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
write_smt2 -wires $smt
sat -verify -prove-asserts miter" > "$log" 2>&1 &&
     grep -q "Add output constant 0 at gate\.$cell\.Y\[$bit\]" "$log" &&
     grep -q "SAT proof finished - no model found: SUCCESS" "$log"; then
    echo "head_done: $cell, bit $bit held at 0: equivalent"
  else
    echo "head_done: $cell, bit $bit held at 0: NOT proved, see $log"
    failed=1
  fi

  if [ -f "$smt" ] && check_smt "$smt" "${smt%.smt2}_$engine.log"; then
    echo "head_done: $cell, bit $bit held at 0: equivalent on $engine"
  else
    echo "head_done: $cell, bit $bit held at 0: NOT proved on $engine, see ${smt%.smt2}_$engine.log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "head_done: FAIL after $SECONDS s"
  exit 1
fi
echo "head_done: PASS on $engine and Yosys SAT in $SECONDS s, $count mutants of bit $bit equivalent to the RTL"
