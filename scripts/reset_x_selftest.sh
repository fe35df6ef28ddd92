#!/bin/sh
# Self-test of the reset check
# With the core port reset forced unknown, pdu_ready and event_valid stay unknown, so the check must fail.
set -u
work=$1
mkdir -p "$work"

echo "selftest reset x: forcing the core port reset unknown"
scripts/reset_x.sh "$work/reset_x" tests/reset/force_reset_x.sv > "$work/reset_x.log" 2>&1
status=$?
grep -E 'clk_core edge|^checked|^RESET X' "$work/reset_x.log" | head -8
if [ $status -ne 0 ] && tail -1 "$work/reset_x.log" | grep -q '^RESET X FAIL: a control output was X or Z after reset'; then
  echo "SELFTEST PASS: the reset check failed on the forced unknown"
else
  echo "SELFTEST FAIL: the reset check did not fail on the forced unknown (status $status)"
  exit 1
fi
