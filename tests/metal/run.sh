#!/usr/bin/env bash
# Metal-only ECO on a two-way flush, each step also on a bad input
set -uo pipefail

out=${METAL_TEST_DIR:-build/tests/metal}
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
lef=$FLOW_HOME/platforms/asap7/lef
libraries=""
for family in INVBUF SIMPLE AO OA; do
  libraries="$libraries --liberty $(ls $lib/asap7sc7p5t_${family}_LVT_SS_nldm_*.lib.gz)"
done
libraries="$libraries --liberty $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
rm -rf "$out"
mkdir -p "$out"
failed=0

pass() { echo "metal eco: PASS: $*"; }
fail() { echo "metal eco: FAIL: $*"; failed=1; }

difference() {
  local name=$1
  shift
  python3 eco/metal_difference.py --top metal_case --routed tests/metal/routed.v --synthesized tests/metal/changed.v \
    $libraries --work "$out/$name" "$@" > "$out/$name.log" 2>&1
}

map() {
  local name=$1 rewire=$2
  shift 2
  python3 eco/spare_map.py --rewire "$rewire" --def tests/metal/spares.def $libraries \
    --lef $lef/asap7sc7p5t_28_L_1x_220121a.lef --tcl "$out/$name.tcl" --mapping "$out/$name.json" "$@" \
    > "$out/$name.log" 2>&1
}

report() {
  local name=$1 final=$2
  python3 eco/metal_report.py --base tests/metal/spares.def --final "$final" --mapping "$out/mapped.json" \
    --tech-lef $lef/asap7_tech_1x_201209.lef $libraries --output "$out/$name.txt" > "$out/$name.log" 2>&1
}

# The smallest rewire is one gate a way on the dynamic net, with the age
# register left on the old net.
if difference found --output "$out/rewire.json" \
  && python3 - "$out/rewire.json" <<'EOF'
import json, sys
rewire = json.load(open(sys.argv[1]))
assert len(rewire["gates"]) == 2, rewire["gates"]
assert sorted(gate["point"] for gate in rewire["gates"]) == ["dynamic[0]", "dynamic[1]"]
assert rewire["proof"]["proved_equal"] == rewire["proof"]["endpoints"] == 15
moved = {(move["instance"], move["pin"]) for move in rewire["moves"]}
assert not any(name.startswith("age_q") for name, _ in moved), moved
EOF
then
  pass "the difference finds two gates on dynamic[0] and dynamic[1], proved at 15 endpoints, age registers kept"
else
  fail "the difference did not find the two-gate rewire, see $out/found.log"
fi

# a rewire that the solver refutes must stop the difference
if difference wrong --prove tests/cases/metal_wrong_rewire.json; then
  fail "a wrong rewire passed the proof"
elif grep -q "differs from the new netlist" "$out/wrong.log"; then
  pass "a wrong rewire is refuted by the solver"
else
  fail "the wrong rewire stopped for another reason, see $out/wrong.log"
fi

# with no solver answer the proof is not a pass
if difference no_solver --solver false --output "$out/no_solver.json"; then
  fail "the difference passed with no solver"
elif grep -q "the solver answered 0 of" "$out/no_solver.log"; then
  pass "with no solver the difference stops"
else
  fail "with no solver the difference stopped for another reason, see $out/no_solver.log"
fi

# the two gates on the near island: one AO22, then AOI21 with an inverter once the only free AO22 is taken
if [ -f "$out/rewire.json" ] && map mapped "$out/rewire.json" \
  && [ "$(grep -c '^metal_connect spare_near_' "$out/mapped.tcl")" -ge 8 ] \
  && grep -q '"realization": "~AOI21x1' "$out/mapped.json" && ! grep -q spare_far_ "$out/mapped.tcl" \
  && ! grep -q spare_near_07 "$out/mapped.tcl"; then
  pass "the rewire maps onto the near island's free spares ($(tail -n 1 "$out/mapped.log" | sed 's/^spare map: //'))"
else
  fail "the rewire did not map as expected, see $out/mapped.log"
fi

# three XOR gates where the reachable islands hold one
if map too_many tests/cases/metal_too_many.json; then
  fail "the mapping passed with more XOR gates than the reachable islands hold"
elif grep -q "asks for 3 XOR2x1" "$out/too_many.log"; then
  pass "three XOR gates with one reachable XOR2 spare stop the mapping"
else
  fail "the mapping of too many gates stopped for another reason, see $out/too_many.log"
fi

# report of the routed ECO, then of one where a cell moved
if report eco tests/metal/eco.def && grep -q "Result: PASS" "$out/eco.txt" && grep -q "^V3 " "$out/eco.txt"; then
  pass "the report finds metal and via changes only ($(sed 's/^metal report: PASS: //' "$out/eco.log"))"
else
  fail "the report of the ECO did not pass, see $out/eco.txt and $out/eco.log"
fi
sed 's/- g_any OR2x2_ASAP7_75t_L + PLACED ( 22000 20520 )/- g_any OR2x2_ASAP7_75t_L + PLACED ( 22540 20520 )/' \
  tests/metal/eco.def > "$out/moved.def"
if report moved "$out/moved.def"; then
  fail "the report passed with a moved cell"
elif grep -q "1 moved" "$out/moved.log"; then
  pass "a moved cell fails the report"
else
  fail "the report of a moved cell failed for another reason, see $out/moved.log"
fi
exit $failed
