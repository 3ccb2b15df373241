#!/usr/bin/env bash
# Metal spin's own steps on small cases, each also on a bad input
set -uo pipefail

out=${SPIN_TEST_DIR:-build/tests/spin}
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

pass() { echo "metal spin: PASS: $*"; }
fail() { echo "metal spin: FAIL: $*"; failed=1; }

map() {
  local name=$1 rewire=$2
  shift 2
  python3 eco/spare_map.py --rewire "$rewire" --def tests/metal/spares.def $libraries \
    --lef $lef/asap7sc7p5t_28_L_1x_220121a.lef --tcl "$out/$name.tcl" --mapping "$out/$name.json" "$@" \
    > "$out/$name.log" 2>&1
}

cut() {
  local name=$1 edited=$2
  python3 spin/metal_wiring.py cut --edited "$edited" --changes tests/spin/changes.txt \
    --tech-lef $lef/asap7_tech_1x_201209.lef --cut "$out/$name.cut.def" --scratch "$out/$name.scratch.def" \
    --nets "$out/$name.nets.json" > "$out/$name.log" 2>&1
}

# five status-bit gates where the reachable islands hold fewer
if map too_many tests/cases/spin_too_many.json; then
  fail "the mapping passed with five AO22 gates where the reachable islands hold one"
elif grep -q "asks for 5 AO22x1" "$out/too_many.log"; then
  pass "five AO22 gates with one reachable AO22 spare stop the mapping"
else
  fail "the mapping of too many gates stopped for another reason, see $out/too_many.log"
fi

# a gate to be placed by a cell that the layout does not have
python3 - tests/cases/spin_too_many.json "$out/near.json" <<'PYTHON'
import json, sys
rewire = json.load(open(sys.argv[1]))
rewire["gates"] = rewire["gates"][:1]
rewire["gates"][0]["near"] = "no_such_cell"
json.dump(rewire, open(sys.argv[2], "w"))
PYTHON
if map near "$out/near.json" --near "$out/near.json"; then
  fail "the mapping passed with a gate placed by a cell that the DEF lacks"
elif grep -q "which the DEF does not place" "$out/near.log"; then
  pass "a gate placed by a missing cell stops the mapping"
else
  fail "the mapping with a missing near cell stopped for another reason, see $out/near.log"
fi

# The long net keeps its M5 hop and loses only the branch below it to
# far_load; the short net, wired on M2 alone, is routed again whole.
if cut good tests/spin/edited.def \
  && grep -q "long: 3 statements cut for 1 removed pins" "$out/good.log" \
  && grep -q "short: routed again whole" "$out/good.log" \
  && grep -q "NEW M4 ( 9000 3000 ) VIA45" "$out/good.cut.def" \
  && ! grep -q "NEW M1 ( 9000 1000 ) VIA12" "$out/good.cut.def" \
  && grep -q '"anchor"' "$out/good.nets.json"; then
  pass "the cut keeps wiring above M4, drops the lost branch and joins the new pin ($(tail -n 1 "$out/good.log" | sed 's/^metal wiring: //'))"
else
  fail "the cut did not give the expected wiring, see $out/good.log and $out/good.cut.def"
fi

# a gap in a net's wiring must stop the cut
sed 's/NEW M2 ( 5000 1000 ) VIA23/NEW M2 ( 5200 1000 ) VIA23/' tests/spin/edited.def > "$out/gap.def"
if cut gap "$out/gap.def"; then
  fail "the cut passed on a net whose wiring has a gap"
elif grep -q "its wiring is not connected" "$out/gap.log"; then
  pass "a gap in the wiring stops the cut"
else
  fail "the cut of a broken net stopped for another reason, see $out/gap.log"
fi

# the splice takes the router's wiring only on V1 to M4
if [ -f "$out/good.cut.def" ]; then
  sed '/^NETS/,/^END NETS/c\
NETS 3 ;\
    - long__spin_join ( near_load A ) ( spare_a A ) + USE SIGNAL\
      + ROUTED M2 ( 5000 1200 ) ( 13000 * ) ;\
    - metal_net_1 ( spare_a Y ) + USE SIGNAL\
      + ROUTED M5 ( 13000 1000 ) ( 14000 * ) ;\
    - short ( other Y ) + USE SIGNAL ;\
END NETS' "$out/good.scratch.def" > "$out/high.def"
  if python3 spin/metal_wiring.py splice --cut "$out/good.cut.def" --routed "$out/high.def" \
    --nets "$out/good.nets.json" --output "$out/high.final.def" > "$out/high.log" 2>&1; then
    fail "the splice took wiring on M5"
  elif grep -q "metal_net_1: wiring on M5" "$out/high.log"; then
    pass "routed wiring on M5 stops the splice"
  else
    fail "the splice stopped for another reason, see $out/high.log"
  fi
else
  fail "no cut DEF to splice into"
fi
exit $failed
