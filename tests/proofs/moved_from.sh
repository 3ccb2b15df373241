#!/usr/bin/env bash
# Proof that survivor 8 of the partition's mutant check, moved_from[1] set to 1 where way 1 is not moved, changes no output
set -euo pipefail
source tests/proofs/miter_cases.sh

rtl=$(realpath "${1:-rtl}")
engine=${PROOF_ENGINE:-yices}
limit=${PROOF_TIMEOUT:-3600}
proofs=$(realpath tests/proofs)
out=${PROOF_DIR:-build/proofs}/moved_from
mkdir -p "$out"
rm -rf "$out"/*

line=$(grep -n "^ *moved_from = '0;$" "$rtl/mts_commit_queue.sv" | cut -d: -f1 || true)
if [ "$(echo $line | wc -w)" -ne 1 ]; then
  echo "moved_from: FAIL, no single default of moved_from in $rtl/mts_commit_queue.sv"
  exit 1
fi
echo "moved_from: line $line of $rtl/mts_commit_queue.sv reads '$(sed -n "${line}s/^ *//p" "$rtl/mts_commit_queue.sv")'"

# The mutant queue sets the default of way 1's source to 1, under a name of
# its own. MOVED_FROM_MUTANT gives other text for the line, to see the proof
# fail on a mutant that does change the outputs.
mutant=${MOVED_FROM_MUTANT:-"moved_from = '0; moved_from[1] = 2'd1;"}
sed -e "${line}s/moved_from = '0;/$mutant/" \
  -e "s/^module mts_commit_queue (/module mts_commit_queue_mutant (/" "$rtl/mts_commit_queue.sv" > "$out/mts_commit_queue_mutant.sv"
if [ "$(diff "$rtl/mts_commit_queue.sv" "$out/mts_commit_queue_mutant.sv" | grep -c '^>')" -ne 2 ]; then
  echo "moved_from: FAIL, the mutant queue was not made"
  exit 1
fi

failed=0

# The two queues side by side, by induction, with their clock gates made
# enables and yices given the design as gates, as in select.sh.
form=""
if [ "$engine" = yices ]; then
  form="--syn"
fi
yosys -q -p "read_slang --top moved_from_harness --blackboxed-module ICGx2_ASAP7_75t_L $rtl/mts_pkg.sv $rtl/mts_clock_gate.sv $rtl/mts_commit_queue.sv $out/mts_commit_queue_mutant.sv $proofs/replica_models.sv $proofs/moved_from_harness.sv
hierarchy -top moved_from_harness
proc
flatten
opt_clean -purge
write_rtlil $out/gated.il" > "$out/front.log" 2>&1 || { echo "moved_from: FAIL, the queues did not read, see $out/front.log"; exit 1; }
python3 "$proofs/gate_enables.py" "$out/gated.il" "$out/queues.il" > "$out/gates.log" 2>&1 \
  || { echo "moved_from: FAIL, the clock gates were not made enables, see $out/gates.log"; exit 1; }
cat > "$out/queues.sby" <<SBY
[options]
mode prove
depth 2
timeout $limit

[engines]
smtbmc $form --nounroll $engine

[script]
read_rtlil queues.il
prep -top moved_from_harness
setundef -undriven -anyseq
setundef -anyseq
chformal -lower

[files]
$out/queues.il
SBY
sby -f -d "$out/queues" "$out/queues.sby" > "$out/queues.log" 2>&1 || true
if tail -n 1 "$out/queues.log" | grep -q "DONE (PASS, rc=0)"; then
  echo "moved_from: queues proved on $engine by induction in $(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$/\1/p' "$out/queues.log") s"
else
  grep "summary" "$out/queues.log" | sed 's/^SBY *[0-9:]* \[[^]]*\] summary: /moved_from: queues: /' || true
  echo "moved_from: queues NOT proved on $engine, $(tail -n 1 "$out/queues.log"), see $out/queues.log"
  failed=1
fi

# The partition around the queue, whose flops, clock gates, macros and queue
# are cut into ports. The mutant's queue differs from the released one only
# in the source of way 1 at its head while the head does not copy way 1,
# as the induction above shows, and so may the read and match stages behind
# it. Each case ties the copy bit of way 1 at the head and in both stages,
# and where it is 0 the gate takes a source of its own. The outputs and the
# next state must then agree, but for the source of way 1 in a stage whose
# copy bit loads 0.
read="read_verilog -sv -lib tests/proofs/cells.v
read_slang --top mts_replica --blackboxed-module mts_commit_queue -I$rtl $(for file in mts_pkg.sv mts_clock_gate.sv mts_hash.sv \
  mts_key_bank.sv mts_result_bank.sv mts_commit_queue.sv mts_replica_hit_bits.sv mts_replica.sv; do echo -n "$rtl/$file "; done)
proc
flatten
opt_clean"

# Yosys commands that give the copy bit of way 1 of NAME a port of its own in both designs.
copy_port() {
  local name=$1 module
  for module in gold gate; do
    echo "cd $module"
    echo "rename $name ${name}_bits"
    echo "delete -port w:${name}_bits"
    echo "add -input ${name}_way1 1"
    echo "add -input ${name}_rest 3"
    echo "connect -nounset -set ${name}_bits[3:2] ${name}_rest[2:1]"
    echo "connect -nounset -set ${name}_bits[1] ${name}_way1"
    echo "connect -nounset -set ${name}_bits[0] ${name}_rest[0]"
    echo "cd .."
  done
}

# Yosys commands that give the gate its own source of way 1 in NAME.
source_apart() {
  local name=$1
  echo "cd gate"
  echo "rename $name ${name}_bits"
  echo "delete -port w:${name}_bits"
  echo "add -input $name 8"
  echo "add -input mutant_$name 2"
  echo "connect -nounset -set ${name}_bits[7:4] ${name}[7:4]"
  echo "connect -nounset -set ${name}_bits[3:2] mutant_$name"
  echo "connect -nounset -set ${name}_bits[1:0] ${name}[1:0]"
  echo "cd .."
  echo "cd gold"
  echo "add -input mutant_$name 2"
  echo "cd .."
}

# Yosys commands that leave the source of way 1 out of the compare of the next value NAME.
source_unchecked() {
  local name=$1 module
  for module in gold gate; do
    echo "cd $module"
    echo "rename $name ${name}_bits"
    echo "delete -port w:${name}_bits"
    echo "add -output $name 6"
    echo "connect -nounset -set $name[5:2] ${name}_bits[7:4]"
    echo "connect -nounset -set $name[1:0] ${name}_bits[1:0]"
    echo "cd .."
  done
}

stages="u_commit_queue.head_hit_source read_hit_source.q match_hit_source.q"
copies=(u_commit_queue.head_hit_copy read_hit_copy.q match_hit_copy.q)
cases=()
miters=""
for code in 0 1 2 3 4 5 6 7; do
  apart="" unchecked="" ties=""
  for stage in 0 1 2; do
    bit=$(( (code >> stage) & 1 ))
    ties+=" in_${copies[stage]}_way1 1'b$bit"
    if [ $bit -eq 0 ]; then
      apart+="$(source_apart $(echo $stages | cut -d' ' -f$((stage + 1))))
"
      case $stage in
        0) unchecked+="$(source_unchecked read_hit_source.d)
" ;;
        1) unchecked+="$(source_unchecked match_hit_source.d)
" ;;
      esac
    fi
  done
  cases+=("copy$code$ties")
  miters+="design -load cut
$apart$unchecked
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
design -save copy$code
"
done

cat > "$out/miter.ys" <<YS
$read
rename mts_replica gold
copy gold gate
setattr -set keep 1 gold/w:read_hit_source gate/w:read_hit_source gold/w:match_hit_source gate/w:match_hit_source gold/w:read_hit_copy gate/w:read_hit_copy gold/w:match_hit_copy gate/w:match_hit_copy
$(cut_commands)
expose -evert gold/t:mts_commit_queue gate/t:mts_commit_queue
opt_clean
select -assert-none gold/t:mts_commit_queue gate/t:mts_commit_queue
$(copy_port u_commit_queue.head_hit_copy)
$(copy_port read_hit_copy.q)
$(copy_port match_hit_copy.q)
design -save cut
$miters
$(case_commands "$out" "${cases[@]}")
YS
if ! timeout "$limit" yosys -s "$out/miter.ys" > "$out/miter.log" 2>&1; then
  echo "moved_from: FAIL, the miters did not run or timed out, see $out/miter.log"
  exit 1
fi
check_cases "$out" "moved_from: partition with the source of way 1 apart" "${cases[@]}" || failed=1

if [ $failed -ne 0 ]; then
  echo "moved_from: FAIL after $SECONDS s"
  exit 1
fi
echo "moved_from: PASS on $engine and Yosys SAT in $SECONDS s, the mutant of line $line has the RTL's outputs from any power-up state on"
