#!/bin/sh
# Self-test of the CI checks
# Each bad input must make flow/ci_checks.tcl fail on the named check.
set -u
work=$BUILD_DIR/selftest
mkdir -p "$work"
openroad="openroad -no_init -no_splash -threads $NUM_CORES -exit"
failures=0

# Run the checks on one bad input and expect the named failure
expect_failure() {
  name=$1
  check=$2
  log=$work/ci_$name.log
  echo "selftest $name: expecting $check to fail"
  if $openroad flow/ci_checks.tcl > "$log" 2>&1; then
    echo "selftest $name: MISS, the checks passed"
    failures=$((failures + 1))
  elif grep -q "^CHECK $check: FAIL" "$log"; then
    echo "selftest $name: ok, $(grep "^CHECK $check: FAIL" "$log")"
  else
    echo "selftest $name: MISS, the checks failed elsewhere"
    tail -5 "$log"
    failures=$((failures + 1))
  fi
}

# Name a port that does not exist
{ cat constraints/mta_flow.sdc; echo "set_false_path -from [get_ports no_such_port]"; } > "$work/unmatched.sdc"
CHECK_SDC=$work/unmatched.sdc expect_failure unmatched_name constraint_matches

# Leave the port budgets out
grep -v "mta_ports.sdc" constraints/mta_flow.sdc > "$work/no_budgets.sdc"
CHECK_SDC=$work/no_budgets.sdc expect_failure no_budgets unconstrained_endpoints

# Overlap two SRAMs
BREAK=overlap CHECK_DB=$work/overlapping.odb $openroad scripts/break_placed.tcl > "$work/overlap.log" 2>&1 || { echo "selftest: could not move a macro"; exit 1; }
CHECK_DB=$work/overlapping.odb expect_failure overlapping_macros macro_placement

# Disconnect an SRAM supply pin
BREAK=supply CHECK_DB=$work/unpowered.odb $openroad scripts/break_placed.tcl > "$work/supply.log" 2>&1 || { echo "selftest: could not disconnect a supply"; exit 1; }
CHECK_DB=$work/unpowered.odb expect_failure unpowered_macro supplies_connected

if [ "$failures" -ne 0 ]; then
  echo "$failures of 4 bad inputs went unseen"
  exit 1
fi
echo "all 4 bad inputs were caught"
