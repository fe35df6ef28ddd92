#!/bin/sh
# Self-test of the ECO change check
# Each bad case changes one thing in a copy of the start database.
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
  eco=$2
  verdict=$3
  text=$4
  cases=$((cases + 1))
  echo "selftest $name: expecting $verdict with '$text'"
  STEPPING_A_DB=$start STEPPING_B_DB=$eco $openroad scripts/eco_changes.tcl > "$work/$name.log" 2>&1
  status=$?
  last=$(tail -1 "$work/$name.log")
  echo "  $last"
  case $verdict in
    PASS) [ $status -eq 0 ] ;;
    FAIL) [ $status -ne 0 ] ;;
  esac && case $last in
    "ECO CHANGES $verdict: "*"$text"*) echo "selftest $name: ok"; return ;;
  esac
  echo "selftest $name: MISS"
  misses=$((misses + 1))
}

# Write a disturbed copy of the start database
disturb() {
  STEPPING_A_DB=$start DISTURB=$1 DISTURB_DB=$2 $openroad scripts/disturb_eco.tcl > "$2.log" 2>&1 \
    || { tail -5 "$2.log"; echo "SELFTEST FAIL: could not write $2"; exit 1; }
  tail -1 "$2.log"
}

expect unchanged "$start" PASS "touched 0 of"
expect missing "$work/missing.odb" FAIL "no database"
disturb register "$work/register_moved.odb"
expect register_moved "$work/register_moved.odb" FAIL "1 SRAM or register changes"
disturb sram "$work/sram_moved.odb"
expect sram_moved "$work/sram_moved.odb" FAIL "1 SRAM or register changes"
disturb master "$work/register_master.odb"
expect register_master "$work/register_master.odb" FAIL "1 SRAM or register changes"
disturb resize "$work/register_resized.odb"
expect register_resized "$work/register_resized.odb" PASS "touched 1 of"
disturb 6 "$work/added_6pct.odb"
expect over_limit "$work/added_6pct.odb" FAIL "6.00% (limit 5%)"
disturb 4 "$work/added_4pct.odb"
expect under_limit "$work/added_4pct.odb" PASS "4.00% (limit 5%)"

if [ $misses -ne 0 ]; then
  echo "SELFTEST FAIL: $misses of $cases cases went wrong"
  exit 1
fi
echo "SELFTEST PASS: the ECO change check failed on its five bad inputs and passed the other three"
