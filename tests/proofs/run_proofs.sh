#!/bin/bash
# Survivor proofs
set -u
work=${1:-build/proofs}
limit=${LIMIT_SECONDS:-1800}
cd "$(dirname "$0")/../.."
start=$(date +%s)
failures=0
count=0

fail() {
  echo "PROOFS FAIL: $*"
  exit 1
}

# Check tools
for tool in sby yosys yosys-smtbmc yices-smt2 z3 python3 timeout; do
  command -v $tool > /dev/null || fail "tool $tool not found"
done

# Keep sby's folders out of the sources: outside the checkout or under build/.
work=$(realpath -m "$work")
case "$work/" in
  "$(pwd -P)"/build/*) ;;
  "$(pwd -P)"/*) fail "WORK $work is inside the repository and not under build/" ;;
esac
rm -rf "$work"
mkdir -p "$work/generated"

# Check that the generated miters match their generator
for survivor in 0 18; do
  python3 tests/proofs/can_rx_miter.py $survivor "$work/generated/survivor_$survivor" \
    || fail "can_rx_miter.py $survivor failed"
  for file in miter.sv expose.ys; do
    cmp -s "$work/generated/survivor_$survivor/$file" tests/proofs/survivor_$survivor/$file \
      || fail "tests/proofs/survivor_$survivor/$file differs from what can_rx_miter.py writes"
  done
done
echo "proofs: generated miters match, sby folders in $work"

# Run one task and compare its verdict
prove() {
  local survivor=$1 task=$2 expected=$3 note=$4
  local folder="$work/survivor_${survivor}_$task"
  local begin=$(date +%s)
  count=$((count + 1))
  echo "proofs: survivor $survivor, $task: $note, expect $expected ..."
  timeout $limit sby -f -d "$folder" tests/proofs/survivor_$survivor/survivor_$survivor.sby $task \
    > "$folder.log" 2>&1
  local verdict=$(sed -n 's/.* DONE (\([A-Z]*\).*/\1/p' "$folder.log" | tail -1)
  local seconds=$(($(date +%s) - begin))
  if [ -z "$verdict" ]; then
    echo "proofs: survivor $survivor, $task: did not finish within $limit s, see $folder.log"
    failures=$((failures + 1))
  elif [ "$verdict" != "$expected" ]; then
    echo "proofs: survivor $survivor, $task: $verdict, expected $expected, $seconds s, see $folder.log"
    failures=$((failures + 1))
  else
    echo "proofs: survivor $survivor, $task: $verdict as expected, $seconds s"
  fi
  grep -h "failed assertion" "$folder.log" | sed 's/.*summary: */    /' | head -2
}

prove 3 proof PASS "frame decoder miter, k-induction"
prove 3 wrong FAIL "count cleared in the extended identifier instead"
prove 18 proof PASS "can_rx miter with the clock gate latches, k-induction"
prove 18 wrong FAIL "tick gate without the clear"
prove 0 spanning PASS "can_rx miter, every reset met by a rising edge, k-induction"
prove 0 free FAIL "same, any reset pulse"
prove 0 free_ports FAIL "ports alone, any reset pulse, bounded to 100 steps (takes about a minute)"
prove 8 below PASS "upper jitter limit, stamp and arrival below 3 * 2^20"
prove 8 at FAIL "same, up to 3 * 2^20"
prove 4 below PASS "stamp order, stamp and arrival below 2^34"
prove 4 at FAIL "same, up to 2^34"

# Verdict
echo "proofs: $((count - failures)) of $count as expected, $(($(date +%s) - start)) s"
[ $failures = 0 ] || exit 1
