#!/bin/bash
# Lockstep check of the CAN receive clock gates
set -u
work=${1:-}
rtl=${2:-}
cycles=${CYCLES:-20000000}
seed=${SEED:-1}
start=$(date +%s)

fail() {
  echo "CAN GATING LOCKSTEP FAIL: $*"
  exit 1
}

step() {
  echo "can gating lockstep: $* ($(($(date +%s) - start)) s)"
}

[ -n "$work" ] || fail "usage: scripts/can_gating_lockstep.sh WORK [RTL_FOLDER]"
work=$(realpath -m "$work")
[ -z "$rtl" ] || rtl=$(realpath -m "$rtl")
cd "$(dirname "$0")/.."
[ -n "$rtl" ] || rtl=$(pwd -P)/rtl

# Keep the run folder out of the sources, since it is emptied first: outside the checkout or under build/.
case "$work/" in
  "$(pwd -P)"/build/*) ;;
  "$(pwd -P)"/*) fail "WORK $work is inside the repository and not under build/" ;;
esac

# Check tools and inputs
for tool in git verilator make g++ sed timeout; do
  command -v $tool > /dev/null || fail "tool $tool not found"
done

# The kit's gate model works only through specify blocks, which Verilator ignores, so the
# latch model of the scan test stands in for it.
models=tests/scan/clock_gate_cells.v
grep -q "^module sg13g2_slgcp_1" $models || fail "no sg13g2_slgcp_1 model in $models"
units="can_rx can_bit_timing can_frame_decoder can_destuffer can_crc"
shared="clock_gate sync_cell prefix_adder"
sources=
for unit in $units $shared; do
  sources="$sources $rtl/$unit.sv"
done
for file in $sources $models tb/can_frame_pkg.sv scripts/can_gating_lockstep.sv; do
  [ -f "$file" ] || fail "no $file"
done
rm -rf "$work"
mkdir -p "$work/reference"

# Take the receiver from the last revision before the gates, under its own module names.
reference=${REFERENCE:-1928f8b}
git rev-parse --verify --quiet "$reference^{commit}" > /dev/null || fail "no revision $reference"
pattern=$(echo $units | sed 's/ /|/g')
for unit in $units; do
  git show "$reference:rtl/$unit.sv" > "$work/reference/$unit.sv.orig" 2> "$work/git.log" \
    || fail "no rtl/$unit.sv in $reference"
  sed -E "s/\\b($pattern)\\b/\\1_reference/g" "$work/reference/$unit.sv.orig" > "$work/reference/$unit.sv"
  grep -q "^module ${unit}_reference" "$work/reference/$unit.sv" || fail "renaming $unit failed"
done
step "reference from $(git rev-parse --short "$reference"), tested RTL from $rtl"
changed=0
for unit in $units; do
  cmp -s "$work/reference/$unit.sv.orig" "$rtl/$unit.sv" || changed=$((changed + 1))
done
step "$changed of 5 receiver files differ from the reference"

# Build
threads=${THREADS:-4}
timeout 1800 verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style \
  --top-module can_gating_lockstep --Mdir "$work/obj" -o lockstep \
  tb/can_frame_pkg.sv scripts/can_gating_lockstep.sv "$work"/reference/*.sv $sources $models \
  > "$work/build.log" 2>&1 || { grep -E '%Error' "$work/build.log" | head -10; fail "Verilator build failed"; }
step "built with $(verilator --version)"

# Simulate
options="+cycles=$cycles +seed=$seed"
[ "${PORTS_ONLY:-0}" = 0 ] || options="$options +ports_only"
step "running $work/obj/lockstep $options"
timeout ${TIME_LIMIT:-7200} "$work/obj/lockstep" $options 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
[ "$status" -ne 124 ] || fail "simulation timed out"
failure=$(grep -m1 '^lockstep: FAIL' "$work/sim.log")
[ -z "$failure" ] || fail "${failure#lockstep: FAIL }"
[ "$status" -eq 0 ] || fail "simulation ended with status $status"
result=$(grep '^lockstep: PASS' "$work/sim.log") || fail "simulation gave no result"
step "done"
echo "CAN GATING LOCKSTEP PASS: ${result#lockstep: PASS, }"
