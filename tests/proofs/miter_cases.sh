# Case split of a combinational miter whose flops, clock gates and macros are
# cut into ports. Each case is "DESIGN SIGNAL VALUE [SIGNAL VALUE ...]": the
# miter saved under DESIGN with those inputs tied.
source tests/proofs/smt_check.sh

# Yosys commands that cut the flops, clock gates and macros of gold and gate
# into ports. Without the purge a flop whose output has several names gets a
# port for each, only one of which drives its readers, so a case could tie a
# port that nothing reads. The names given are kept and every other alias
# goes. The commit queue's entries keep their own names, because under the
# name of the whole array they would not be cut.
cut_commands() {
  local name
  echo -n "setattr -set keep 1 gold/w:u_commit_queue.g_entry*.stored gate/w:u_commit_queue.g_entry*.stored"
  for name in "$@"; do
    name=$(echo "$name" | tr '[]' '??')
    echo -n " gold/w:$name gate/w:$name"
  done
  echo
  echo "opt_clean -purge"
  echo "expose -evert-dff -evert gold/t:*dff* gate/t:*dff* gold/t:ICGx2_ASAP7_75t_L gate/t:ICGx2_ASAP7_75t_L gold/t:fakeram* gate/t:fakeram*"
  echo "opt_clean"
  echo "select -assert-none gold/t:*dff* gate/t:*dff*"
}

# Yosys commands that give the gate its own state input for each register
# named "NAME WIDTH", so that the two designs may hold different values there.
# The gate's input is called mutant_NAME.q, and gold gets an unused one too.
apart_commands() {
  local name width
  while [ $# -gt 0 ]; do
    name=$1
    width=$2
    shift 2
    echo "select -assert-count 1 gate/w:$(echo "$name" | tr '[]' '??').q"
    echo "cd gate"
    echo "rename $name.q mutant_$name.q"
    echo "add -input $name.q $width"
    echo "cd .."
    echo "cd gold"
    echo "add -input mutant_$name.q $width"
    echo "cd .."
  done
}

# Yosys commands that leave the named ports out of the compare.
unchecked_commands() {
  local name pattern
  for name in "$@"; do
    pattern=$(echo "$name" | tr '[]' '??')
    echo "select -assert-count 1 gold/w:$pattern"
    echo "select -assert-count 1 gate/w:$pattern"
    echo "delete -port gold/w:$pattern gate/w:$pattern"
  done
}

# Yosys commands that prove each case with Yosys's SAT solver and write it as
# SMT-LIB, with the tied inputs made constants, for the SMT solver. Each tied
# input must exist and drive some logic.
case_commands() {
  local out=$1
  shift
  local index=0 entry words word pattern
  for entry in "$@"; do
    read -ra words <<< "$entry"
    echo "design -load ${words[0]}"
    # A selection reads brackets as a character class, and ? stands for one.
    for ((word = 1; word < ${#words[@]}; word += 2)); do
      pattern=$(echo "${words[word]}" | tr '[]' '??')
      echo "select -assert-count 1 miter/w:$pattern"
      echo "select -assert-min 1 miter/w:$pattern %co1 miter/w:$pattern %d"
    done
    echo -n "tee -o $out/case$index.txt sat -prove-asserts"
    for ((word = 1; word < ${#words[@]}; word += 2)); do
      echo -n " -set ${words[word]} ${words[word + 1]}"
    done
    echo " miter"
    for ((word = 1; word < ${#words[@]}; word += 2)); do
      echo "delete -input miter/w:$(echo "${words[word]}" | tr '[]' '??')"
      echo "connect -set ${words[word]} ${words[word + 1]} miter"
    done
    echo "write_smt2 -wires $out/case$index.smt2"
    index=$((index + 1))
  done
}

# Reads the results of case_commands; returns 1 if any case is not proved.
check_cases() {
  local out=$1 label=$2
  shift 2
  local index=0 entry failed=0 engine=${PROOF_ENGINE:-yices}
  for entry in "$@"; do
    if grep -q "SAT proof finished - no model found: SUCCESS" "$out/case$index.txt" 2>/dev/null; then
      echo "$label: case $index ($entry): equivalent"
    else
      echo "$label: case $index ($entry): NOT proved, see $out/case$index.txt"
      failed=1
    fi
    if [ -f "$out/case$index.smt2" ] && check_smt "$out/case$index.smt2" "$out/case${index}_$engine.log"; then
      echo "$label: case $index: equivalent on $engine"
    else
      echo "$label: case $index: NOT proved on $engine, see $out/case${index}_$engine.log"
      failed=1
    fi
    index=$((index + 1))
  done
  return $failed
}
