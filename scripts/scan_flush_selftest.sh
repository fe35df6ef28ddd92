#!/bin/sh
# Self-test of the scan flush
# Chain 3 skips one flop and chain 9 is cut, so exactly those two must fail.
set -u
database=$1
chain_list=$2
work=$3
threads=${THREADS:-4}
mkdir -p "$work"

# Break two chains
echo "selftest scan flush: breaking chains 3 and 9 of $database"
SCAN_DB=$database BREAK_DB=$work/broken_chains.odb openroad -no_init -no_splash -threads "$threads" -exit scripts/break_scan.tcl \
  > "$work/break_scan.log" 2>&1 || { tail -5 "$work/break_scan.log"; echo "SELFTEST FAIL: could not break the chains"; exit 1; }
grep -E '^chain' "$work/break_scan.log"

# Expect the flush to fail on those chains alone
scripts/scan_flush.sh "$work/broken_chains.odb" "$chain_list" "$work/scan_flush" > "$work/scan_flush.log" 2>&1
status=$?
grep -E '^chain|^SCAN FLUSH' "$work/scan_flush.log"
failed=$(grep -E '^chain +[0-9]+ .* FAIL' "$work/scan_flush.log" | awk '{print $2}' | tr '\n' ' ')
flushed=$(grep -cE '^chain +[0-9]+ .* flushed' "$work/scan_flush.log")
if [ $status -ne 0 ] && [ "$failed" = "3 9 " ] && [ "$flushed" -eq 14 ]; then
  echo "SELFTEST PASS: the scan flush failed on chains 3 and 9 and passed the other 14"
else
  echo "SELFTEST FAIL: expected a failure on chains 3 and 9 alone, got status $status, failing chains: $failed"
  exit 1
fi
