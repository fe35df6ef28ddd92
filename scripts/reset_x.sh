#!/bin/sh
# Reset from an unknown start in Icarus
set -u
work=$1
extra=${2:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
start=$(date +%s)

fail() {
  echo "RESET X FAIL: $*"
  exit 1
}

step() {
  echo "reset x: $* ($(($(date +%s) - start)) s)"
}

# Check tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "tool $tool not found"
done
rm -rf "$work"
mkdir -p "$work"
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "design.json is not readable"
for file in $sources; do
  [ -f "$file" ] || fail "no $file"
done
step "$(echo $sources | wc -w) RTL files from design.json"

# Collect the SRAM and clock gate models
models=
for macro in $(grep -ohE 'RM_IHPSG13_[A-Za-z0-9_]+' $sources | sort -u); do
  [ -f "$kit/sg13g2_sram/verilog/$macro.v" ] || fail "no model for $macro"
  models="$models $kit/sg13g2_sram/verilog/$macro.v"
done
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
models="$models $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"

# Compile
tops="-s reset_x_tb"
if [ -n "$extra" ]; then
  [ -f "$extra" ] || fail "no $extra"
  tops="$tops -s $(basename "$extra" .sv)"
  step "adding $extra"
fi
timeout 600 iverilog -g2012 -o "$work/reset_x.vvp" $tops tests/reset/reset_x_tb.sv $extra $sources $models \
  > "$work/compile.log" 2>&1 || { grep -v "^.*sorry: ifnone" "$work/compile.log" | head -10; fail "Icarus compile failed"; }

# Accept only the known limitations, which concern specify paths and sensitivity lists
# Older Icarus leaves the delayed signals of timing checks undriven, and the kit's SRAM and clock gate models then stop.
unknown=$(grep -E 'sorry|error|will not be driven' "$work/compile.log" \
  | grep -vE 'sorry: ifnone with an edge-sensitive path|sorry: constant selects in always_\* processes')
[ -z "$unknown" ] || { echo "$unknown" | head -10; fail "Icarus reported an unsupported construct"; }
step "compiled $work/reset_x.vvp with $(iverilog -V 2>&1 | head -1)"

# Simulate
timeout 600 vvp -n "$work/reset_x.vvp" > "$work/sim.log" 2>&1
status=$?
grep -vE '^\$finish|finish called' "$work/sim.log"
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -q '^unknown before reset: yes$' "$work/sim.log" || fail "the control outputs were not unknown before reset, so the start was not all X"
checked=$(grep -E '^checked ' "$work/sim.log") || fail "simulation gave no summary"
result=$(grep -E '^RESULT ' "$work/sim.log") || fail "simulation gave no result"
case $result in
  "RESULT clean") ;;
  "RESULT unknown outputs") fail "a control output was X or Z after reset ($checked)" ;;
  "RESULT pdu_ready never rose") fail "pdu_ready never rose, so the run did not reach normal operation" ;;
  *) fail "unparsed result: $result" ;;
esac
step "done"
echo "RESET X PASS: ${checked#checked }"
