#!/usr/bin/env bash
# Netlist difference on a change under a rare condition, and on a missing solver
set -uo pipefail

out=${ECO_TEST_DIR:-build/tests/eco}
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=""
for family in INVBUF SIMPLE; do
  libraries="$libraries --liberty $(ls $lib/asap7sc7p5t_${family}_LVT_SS_nldm_*.lib.gz)"
done
libraries="$libraries --liberty $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
rm -rf "$out"
mkdir -p "$out"
failed=0

run() {
  local name=$1
  shift
  python3 eco/netlist_difference.py --top eco_case --routed tests/eco/routed.v --synthesized tests/eco/changed.v \
    $libraries --work "$out/$name" --tcl "$out/$name.tcl" --summary "$out/$name.json" "$@" > "$out/$name.log" 2>&1
}

# the change hides from simulation, so the solver must find it
if run found && grep -q '"endpoints_changed": 1' "$out/found.json" && grep -q "1 more by the solver" "$out/found.log" \
  && grep -q "eco_remove {g_hold}" "$out/found.tcl"; then
  echo "eco difference: PASS: the register cleared under c = 20'h5a5a5 is found by the solver and its hold buffer is removed"
else
  echo "eco difference: FAIL: the hidden change was not found as expected, see $out/found.log"
  failed=1
fi

# a solver that answers nothing must stop the difference
if run no_solver --solver false; then
  echo "eco difference: FAIL: the difference passed with no solver"
  failed=1
elif grep -q "the solver answered 0 of" "$out/no_solver.log"; then
  echo "eco difference: PASS: with no solver the difference stops"
else
  echo "eco difference: FAIL: with no solver the difference stopped for another reason, see $out/no_solver.log"
  failed=1
fi
exit $failed
