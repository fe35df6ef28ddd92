#!/bin/sh
# Self-test of the floorplan check
# Each bad input must make scripts/check_floorplan.tcl fail on the named check.
set -u
work=$BUILD_DIR/selftest
mkdir -p "$work"
openroad="openroad -no_init -no_splash -threads $NUM_CORES -exit"
failures=0

# Run the check on one bad input and expect the named failure
expect_failure() {
  name=$1
  check=$2
  log=$work/$name.log
  echo "selftest $name: expecting $check to fail"
  if $openroad -log "$log" scripts/check_floorplan.tcl > /dev/null 2>&1; then
    echo "selftest $name: MISS, the check passed"
    failures=$((failures + 1))
  elif grep -q "^CHECK $check: FAIL" "$log"; then
    echo "selftest $name: ok, $(grep "^CHECK $check: FAIL" "$log")"
  else
    echo "selftest $name: MISS, the check failed elsewhere"
    tail -5 "$log"
    failures=$((failures + 1))
  fi
}

# Raise the signal layers to TopMetal2
sed 's/^set signal_layers .*/set signal_layers Metal1-TopMetal2/' "$BLOCK_DIR/settings.tcl" > "$work/settings.tcl"
CHECK_SETTINGS=$work/settings.tcl expect_failure top_layer layer_settings

# Turn one SRAM
CHECK_DB=$work/turned.odb $openroad -log "$work/turn.log" scripts/turn_macro.tcl > /dev/null 2>&1 || { echo "selftest: could not turn a macro"; exit 1; }
CHECK_DB=$work/turned.odb expect_failure turned_macro macro_orientation

if [ "$failures" -ne 0 ]; then
  echo "$failures of 2 bad inputs went unseen"
  exit 1
fi
echo "both bad inputs were caught"
