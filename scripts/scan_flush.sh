#!/bin/sh
# Scan chain flush
set -u
database=$1
chain_list=$2
work=$3
threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
start=$(date +%s)

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

step() {
  echo "scan flush: $* ($(($(date +%s) - start)) s)"
}

# Check tools and inputs
for tool in openroad yosys verilator timeout; do
  command -v $tool > /dev/null || fail "tool $tool not found"
done
[ -f "$database" ] || fail "no database $database"
[ -f "$chain_list" ] || fail "no chain list $chain_list"
rm -rf "$work"
mkdir -p "$work"

# Read the chain list, one line per chain: index, clock, flops
# Every line must parse and every chain from 0 to 15 must be listed exactly once.
plusargs=$(awk '
  !/^[0-9]+ clk_(core|ring) [0-9]+$/ { print "unparsed line " NR ": " $0 > "/dev/stderr"; bad = 1; next }
  $1 > 15 || ($1 in seen) { print "chain " $1 " out of range or listed twice" > "/dev/stderr"; bad = 1; next }
  { seen[$1] = 1; total += $3; printf "+length_%d=%d +clock_%d=%s ", $1, $3, $1, $2 }
  END {
    for (chain = 0; chain < 16; chain++) if (!(chain in seen)) { print "chain " chain " not listed" > "/dev/stderr"; bad = 1 }
    printf "+total=%d", total
    exit bad
  }' "$chain_list") || fail "chain list $chain_list is not usable"
total=${plusargs##*+total=}
step "$chain_list lists 16 chains with $total flops"

# Write the netlist
netlist=$work/mta.v
NETLIST_DB=$database NETLIST=$netlist timeout 600 openroad -no_init -no_splash -threads "$threads" -exit scripts/write_netlist.tcl \
  > "$work/netlist.log" 2>&1 || { tail -5 "$work/netlist.log"; fail "could not write a netlist from $database"; }
step "wrote $netlist from $database"

# Compare the scan flops in the netlist with the chain list
flops=$(grep -cE '^ *sg13g2_sdf[a-z0-9_]+ ' "$netlist")
[ "$flops" -eq "$total" ] || fail "$flops scan flops in the netlist, $total on the listed chains"
step "$flops scan flops in the netlist, all on the listed chains"

# Generate cell models from Liberty
# Liberty gives the clock gates no function, so their models come from tests/scan/clock_gate_cells.v.
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || { tail -5 "$work/cells.log"; fail "could not generate cell models"; }
step "generated $(grep -c '^module' "$work/cells.v") cell models from Liberty"

# Find the SRAM models
sram_models=
for macro in $(grep -oE '^ *RM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u); do
  model=$kit/sg13g2_sram/verilog/$macro.v
  [ -f "$model" ] || fail "no model for $macro"
  sram_models="$sram_models $model"
done
sram_models="$sram_models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sram_models="$sram_models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# Build the testbench
step "building with Verilator"
timeout 1200 verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_flush_tb -Mdir "$work/obj" \
  tests/scan/scan_flush_tb.sv tests/scan/clock_gate_cells.v "$work/cells.v" "$netlist" $sram_models \
  > "$work/build.log" 2>&1 || { grep -E '^%Error' "$work/build.log" | head -10; tail -3 "$work/build.log"; fail "Verilator build failed"; }
step "built $work/obj/Vscan_flush_tb"

# Shift the pattern through every chain
timeout 600 "$work/obj/Vscan_flush_tb" ${plusargs% +total=*} > "$work/sim.log" 2>&1
status=$?
grep -vE '^- ' "$work/sim.log"
[ $status -eq 0 ] || fail "simulation ended with status $status"
result=$(grep -E '^RESULT ' "$work/sim.log") || fail "simulation gave no result"
[ "$result" = "RESULT all 16 chains flushed" ] || fail "${result#RESULT } on $database"
step "done"
echo "SCAN FLUSH PASS: 16 chains flushed on $database"
