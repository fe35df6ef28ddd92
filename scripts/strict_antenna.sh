#!/bin/sh
# Strict antenna deck on a final GDS
#
# The kit's antenna deck credits a diode to every gate of a net, even where only a higher metal joins the
# diode to the gate. This check derives, at run time in the work folder, the stricter copy of that deck
# that gives no such credit, runs it on the GDS, and reads its report:
# - a gate whose cumulative ratio is over 220 fails the check;
# - gates between 200 and 220 are listed with their instance and pin, and pass.
# KLayout exits 0 even when it cannot write its report, so a missing, stale or unreadable report fails.
#
# Usage: strict_antenna.sh GDS ODB WORK [REPORT]
# ODB is the database that the GDS was streamed from; it names the instance and pin at each gate.
# REPORT, if given, is read in place of running the deck (for the self-test).
set -u
gds=$1
odb=$2
work=$3
given_report=${4:-}
start=$(date +%s)

fail() {
  echo "STRICT ANTENNA FAIL: $*"
  exit 1
}

step() {
  echo "strict antenna: $* ($(($(date +%s) - start)) s)"
}

# Check tools and inputs
for tool in klayout openroad python3 sed; do
  command -v $tool > /dev/null || fail "tool $tool not found"
done
[ -f "$gds" ] || fail "no GDS $gds"
[ -f "$odb" ] || fail "no database $odb"
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)
report=$work/antenna.lyrdb

if [ -z "$given_report" ]; then
  # Derive the strict deck from the kit's
  # The three edits: no diode credit in a gate's own sum, the diode layer passed into the per-layer
  # evaluation, and each layer's ratio set to 0 where the net has a diode of over 0.16 um2 on that layer's
  # connectivity, so that a diode counts only where the layer itself joins it.
  decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
  [ -f "$decks/antenna.drc" ] || fail "no antenna deck in $decks"
  sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$work/strict_antenna.drc" \
    || fail "cannot derive the deck"
  for edit in '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
    grep -qF "$edit" "$work/strict_antenna.drc" || fail "the kit's deck changed: the edit '$edit' did not apply"
  done
  grep -q 'area(d) > 0.16 ? 1 : 0' "$work/strict_antenna.drc" && fail "the kit's deck changed: the diode credit is still in"
  step "deck derived from $decks/antenna.drc"

  # Run it
  klayout -b -r "$work/strict_antenna.drc" -rd input="$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")" \
    -rd topcell=mta -rd report="$report" > "$work/klayout.log" 2>&1
  code=$?
  [ $code -eq 0 ] || fail "klayout exited with $code, see $work/klayout.log"
  [ -s "$report" ] || fail "klayout wrote no report at $report, see $work/klayout.log"
  step "deck run"
else
  [ -f "$given_report" ] || fail "no report $given_report"
  cp "$given_report" "$report"
fi

# Read the report into gates and their worst cumulative ratio
python3 "$(dirname "$0")/strict_antenna.py" gates "$report" "$work/gates.txt" || fail "the report could not be read"

# Name the instance and pin at each gate
GATES=$work/gates.txt PINS=$work/pins.txt ODB=$odb openroad -no_init -no_splash -threads 1 -exit \
  "$(dirname "$0")/strict_antenna_pins.tcl" > "$work/pins.log" 2>&1 || fail "the gates could not be placed, see $work/pins.log"

# Judge
python3 "$(dirname "$0")/strict_antenna.py" judge "$work/pins.txt"
