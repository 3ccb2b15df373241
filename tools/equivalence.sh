#!/bin/bash
# Equivalence of one level's netlist with its RTL: equivalence.sh TOP NETLIST STAGES FOLDER
set -euo pipefail

top=$1
netlist=$2
stages=$3
folder=$4

tools=$(cd "$(dirname "$0")" && pwd)

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder and reads copies one folder below.
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/inputs" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/inputs"

lib_options=()
for lib in $EQ_LIBS; do
  lib_options+=(--lib "$lib")
done

# reference, with scan outputs removed once the netlist has stitched chains
reference_options=()
if [ "$EQ_SCAN" = 1 ]; then
  reference_options+=(--remove-port scan_out)
  python3 scripts/remove_ports.py "$netlist" "$top" scan_out > "$work/inputs/netlist.v"
else
  cp "$netlist" "$work/inputs/netlist.v"
fi
gatesyn ref --top "$top" "${lib_options[@]}" "${reference_options[@]}" --threads "$EQ_THREADS" \
  --findings "$work/inputs/findings.txt" -o "$work/inputs/reference.v" $EQ_RTL
cp -r "$stages" "$work/inputs/stages"

# job
libraries=$(printf "'%s', " $EQ_LIBS)
constants="{}"
if [ "$EQ_SCAN" = 1 ]; then
  constants="{scan_en: 0}"
fi
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBRARIES@|${libraries%, }|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@WALL@|$EQ_WALL|" \
    -e "s|@THREADS@|$EQ_THREADS|" \
    "$tools/equivalence.yaml" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -20 eqcheck.log
if [ "$status" -ne 0 ]; then
  echo "equivalence of $top: FAIL (exit $status, see $folder/eqcheck.log)"
  exit 1
fi
echo "equivalence of $top: PASS"
