#!/bin/sh
# Stands in for the sign-off command (CONFIG -j N [FLAGS] --out OUT). The configuration's
# name gives the ending: pass, open, fail, partial, crash for a run killed before its
# verdict and late for one killed after it. Any other name ends open, so that make
# signoff can be tried with this script.
name=$(basename "$1" .toml)
echo "fake sign-off: $*"
while [ $# -gt 0 ]; do
  [ "$1" = --out ] && out=$2
  shift
done
mkdir -p "$out"
sleep 1
mkdir -p "$out/drc" && touch "$out/drc/deck.log"
sleep 1
case $name in
  pass) echo "SIGNOFF PASS $name: 3 passed" ;;
  partial) echo "SIGNOFF PARTIAL $name (not signed off): --only left checks out" ;;
  fail) echo "SIGNOFF FAIL $name (not signed off): 2 passed; failed: drc"; exit 1 ;;
  crash) echo "PASS  lvs          25 of 25 items passed, 1 s"; kill -9 $$ ;;
  late) echo "SIGNOFF OPEN $name (not signed off): 2 passed; open: electrical"; kill -9 $$ ;;
  *) echo "SIGNOFF OPEN $name (not signed off): 2 passed; open: electrical" ;;
esac
