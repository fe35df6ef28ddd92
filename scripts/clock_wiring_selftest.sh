#!/bin/sh
# Self-test of the clock wiring check
# Each bad case changes one clock net in a copy of the start database.
set -u
start=$1
work=$2
threads=${THREADS:-4}
openroad="openroad -no_init -no_splash -threads $threads -exit"
mkdir -p "$work"
misses=0
cases=0

# Run the check and compare its last line with the expected verdict and text
expect() {
  name=$1
  other=$2
  verdict=$3
  text=$4
  cases=$((cases + 1))
  echo "selftest $name: expecting $verdict with '$text'"
  STEPPING_A_DB=$start STEPPING_B_DB=$other $openroad scripts/clock_wiring.tcl > "$work/$name.log" 2>&1
  status=$?
  last=$(tail -1 "$work/$name.log")
  echo "  $last"
  case $verdict in
    PASS) [ $status -eq 0 ] ;;
    FAIL) [ $status -ne 0 ] ;;
  esac && case $last in
    "CLOCK WIRING $verdict: "*"$text"*) echo "selftest $name: ok"; return ;;
  esac
  echo "selftest $name: MISS"
  misses=$((misses + 1))
}

# Write a disturbed copy of the start database
disturb() {
  CLOCK_WIRING_DB=$start DISTURB=$1 DISTURB_DB=$2 $openroad scripts/disturb_clock_wiring.tcl > "$2.log" 2>&1 \
    || { tail -5 "$2.log"; echo "SELFTEST FAIL: could not write $2"; exit 1; }
  grep -E "^(removed|moved)" "$2.log"
}

expect unchanged "$start" PASS "each with the same pins"
expect missing "$work/missing.odb" FAIL "no database"
disturb wire "$work/wire_removed.odb"
expect wire_removed "$work/wire_removed.odb" FAIL "1 of"
disturb pin "$work/pin_moved.odb"
expect pin_moved "$work/pin_moved.odb" FAIL "2 of"

if [ $misses -ne 0 ]; then
  echo "SELFTEST FAIL: $misses of $cases cases went wrong"
  exit 1
fi
echo "SELFTEST PASS: the clock wiring check failed on its three bad inputs and passed the unchanged one"
