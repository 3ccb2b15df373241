# Check of a combinational miter on the SMT solver of PROOF_ENGINE
check_smt() {
  local smt=$1 log=$2 limit=${PROOF_TIMEOUT:-3600}

  # Every flop is cut into ports, so one step leaves every input free.
  timeout "$limit" yosys-smtbmc -s "${PROOF_ENGINE:-yices}" -t 1 "$smt" > "$log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    echo "undecided, stopped after $limit s" >> "$log"
    return 1
  fi
  [ $status -eq 0 ] && grep -q "Checking assertions in step 0" "$log" && tail -n 1 "$log" | grep -q "Status: PASSED"
}
