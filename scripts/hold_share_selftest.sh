#!/bin/sh
# Self-test of the hold buffer share
# The database must have no hold repair, so that the check finds no hold buffer in it.
set -u
database=$1
work=$2
threads=${THREADS:-4}
openroad="openroad -no_init -no_splash -threads $threads -exit"
mkdir -p "$work"
misses=0

# Run the check and compare its last line with the expected verdict and text
expect() {
  name=$1
  input=$2
  verdict=$3
  text=$4
  echo "selftest $name: expecting $verdict with '$text'"
  HOLD_DB=$input $openroad scripts/hold_share.tcl > "$work/$name.log" 2>&1
  status=$?
  last=$(tail -1 "$work/$name.log")
  echo "  $last"
  case $verdict in
    PASS) [ $status -eq 0 ] ;;
    FAIL) [ $status -ne 0 ] ;;
  esac && case $last in
    "HOLD SHARE $verdict: "*"$text"*) echo "selftest $name: ok"; return ;;
  esac
  echo "selftest $name: MISS"
  misses=$((misses + 1))
}

# Add delay cells named as hold repair names them
add_cells() {
  HOLD_DB=$database HOLD_SHARE_PCT=$1 HOLD_BAD_DB=$2 $openroad scripts/add_hold_cells.tcl > "$2.log" 2>&1 \
    || { tail -5 "$2.log"; echo "SELFTEST FAIL: could not add delay cells"; exit 1; }
  tail -1 "$2.log"
}

expect missing "$work/missing.odb" FAIL "no database"
expect unrepaired "$database" FAIL "no hold buffer found"
add_cells 12 "$work/hold_12pct.odb"
expect over_limit "$work/hold_12pct.odb" FAIL "12.00% of standard-cell area"
add_cells 4 "$work/hold_4pct.odb"
expect under_limit "$work/hold_4pct.odb" PASS "4.00% of standard-cell area"

if [ $misses -ne 0 ]; then
  echo "SELFTEST FAIL: $misses of 4 cases went wrong"
  exit 1
fi
echo "SELFTEST PASS: the hold share failed on the three bad inputs and passed at 4%"
