#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED"
  fi
}

# FUNCTION
step function signoff run signoff/riom_tpu.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j 8

# FLOW TO GLOBAL PLACEMENT
step flow make ci-flow

# FOUR-STATE RESET CHECK
step xcheck-rtl scripts/xcheck.sh
step xcheck-netlist scripts/xcheck.sh build/riom_tpu/synth/riom_tpu.v

# MEMORY BIST WITH PLANTED FAULTS
step bist-fault bash -c 'scripts/bist_fault.sh && ! BIST_FAULT_WORK=build/bist_fault_bad BIST_FAULT_CASES=tests/cases/bist_unknown_macro.txt scripts/bist_fault.sh > /dev/null'

# SCAN SHIFT ON THE PLACED NETLIST
step scan scripts/scan_shift.sh build/riom_tpu/place/riom_tpu.odb

# CLOCK GATING
step gating make check-gating

# STRICT ANTENNA CHECK ON ITS TWO SMALL LAYOUTS
step antenna-cases make antenna-cases

# CONSTRAINTS ON THE PLACED DATABASE
step early signoff run signoff/riom_tpu.toml --early build/riom_tpu/place/riom_tpu.odb --out build/signoff/ci-early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
