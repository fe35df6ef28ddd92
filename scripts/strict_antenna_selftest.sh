#!/bin/sh
# Self-test of the strict antenna check's reading and judging
# Reports written here stand in for the deck's: one with a gate at 230 must fail, one at 210 must pass with the
# gate listed, one without the cumulative rules, one cut off and a missing one must fail.
set -u
odb=$1
work=$2
here=$(dirname "$0")
rm -rf "$work"
mkdir -p "$work"
failed=0

report() {
  # report FILE RATIO: one Ant.b_Metal4 item at the given cumulative ratio, in the deck's format
  cat > "$1" <<END
<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <categories>
  <category><name>Ant.b_Metal4</name><description>cumulative Metal4</description><categories></categories></category>
 </categories>
 <items>
  <item>
   <category>'Ant.b_Metal4'</category>
   <values>
    <value>polygon: (100,100;100,100.4;100.13,100.4;100.13,100)</value>
    <value>[#sum_m1_m4] float: $2</value>
    <value>[#m4_ratio] float: 10</value>
   </values>
  </item>
 </items>
</report-database>
END
}

expect() {
  # expect NAME VERDICT REPORT
  out=$(sh "$here/strict_antenna.sh" "$gds" "$odb" "$work/$1" "$3" 2>&1)
  last=$(echo "$out" | tail -1)
  case "$last" in
    "STRICT ANTENNA $2"*) echo "selftest strict antenna: $1 gives $2 as expected: $last" ;;
    *) echo "selftest strict antenna: $1 should give $2, gave: $last"; failed=1 ;;
  esac
}

gds=$work/empty.gds
: > "$gds"
report "$work/over.lyrdb" 230.5
expect over FAIL "$work/over.lyrdb"
report "$work/within.lyrdb" 210.0
expect within PASS "$work/within.lyrdb"
sed 's/Ant.b_Metal4/Ant.x/' "$work/over.lyrdb" > "$work/no_rules.lyrdb"
expect no-rules FAIL "$work/no_rules.lyrdb"
head -c 300 "$work/over.lyrdb" > "$work/cut.lyrdb"
expect cut-off FAIL "$work/cut.lyrdb"
expect missing FAIL "$work/none.lyrdb"
if [ $failed -ne 0 ]; then
  echo "STRICT ANTENNA SELFTEST FAIL"
  exit 1
fi
echo "STRICT ANTENNA SELFTEST PASS: the check failed on each bad report and passed the good one"
