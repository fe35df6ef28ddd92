#!/bin/bash
# Self-test of the CAN gating lockstep check
# Each variant drops one term of a gate enable, so the check must fail on it.
# Set PORTS_ONLY=1 to require the failure at the ports alone.
set -u
work=${1:-}
[ -n "$work" ] || { echo "SELFTEST FAIL: usage: scripts/can_gating_lockstep_selftest.sh WORK"; exit 1; }
work=$(realpath -m "$work")
cd "$(dirname "$0")/.."
case "$work/" in
  "$(pwd -P)"/build/*) ;;
  "$(pwd -P)"/*) echo "SELFTEST FAIL: WORK $work is inside the repository and not under build/"; exit 1 ;;
esac
rm -rf "$work"
mkdir -p "$work"

variants=(
  "decoder_clear;s/(sample_valid | clear)/(sample_valid)/"
  "tick_clear;s/(tq_tick | clear | sample_valid)/(tq_tick | sample_valid)/"
  "tick_strobe;s/(tq_tick | clear | sample_valid)/(tq_tick | clear)/"
  "status_clear;s/(sample_valid | status_clear)/(sample_valid)/"
)
file=can_rx.sv
failed=0
for variant in "${variants[@]}"; do
  IFS=';' read -r name edit <<< "$variant"

  # copy the receiver and break one enable
  mkdir -p "$work/$name/rtl"
  cp rtl/can_*.sv rtl/clock_gate.sv rtl/sync_cell.sv rtl/prefix_adder.sv "$work/$name/rtl/"
  sed -i "$edit" "$work/$name/rtl/$file"
  if cmp -s "rtl/$file" "$work/$name/rtl/$file"; then
    echo "selftest can gating lockstep: $name did not change rtl/$file"
    failed=$((failed + 1))
    continue
  fi
  echo "selftest can gating lockstep: $name, $(diff "rtl/$file" "$work/$name/rtl/$file" | grep '^>' | sed 's/^> *//')"

  # run the check and expect a difference
  CYCLES=${CYCLES:-20000000} scripts/can_gating_lockstep.sh "$work/$name/run" "$work/$name/rtl" > "$work/$name/check.log" 2>&1
  status=$?
  last=$(tail -1 "$work/$name/check.log")
  if [ $status -ne 0 ] && echo "$last" | grep -qE '^CAN GATING LOCKSTEP FAIL: at cycle [0-9]+: (outputs|receive path) differ'; then
    echo "selftest can gating lockstep: $name caught, ${last#CAN GATING LOCKSTEP FAIL: }"
    grep -E '^lockstep:   [a-z_]+ ' "$work/$name/check.log" | awk '$2 != "signal" && $3 != $4'
  else
    echo "selftest can gating lockstep: $name not caught (status $status, $last)"
    failed=$((failed + 1))
  fi
done

if [ $failed -eq 0 ]; then
  echo "SELFTEST PASS: the lockstep check failed on each of ${#variants[@]} broken enables"
else
  echo "SELFTEST FAIL: $failed of ${#variants[@]} broken enables went unnoticed"
  exit 1
fi
