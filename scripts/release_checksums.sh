#!/bin/sh
# Prints the checksums of a build's routed DEF, final DEF and GDS, the GDS with its
# header dates zeroed. With "final" as third argument the routed DEF is left out, for
# an ECO's build, which has none.
set -e
flow=$1
top=$2
files="route.def final/$top.def"
if [ "$3" = final ]; then
  files="final/$top.def"
fi
for file in $files; do
  test -s "$flow/$file" || { echo "release checksums: $flow/$file is missing" >&2; exit 1; }
  echo "$(sha256sum < "$flow/$file" | cut -d' ' -f1)  $file"
done
test -s "$flow/final/$top.gds" || { echo "release checksums: $flow/final/$top.gds is missing" >&2; exit 1; }
echo "$(python3 scripts/gds_checksum.py "$flow/final/$top.gds" | cut -d' ' -f1)  final/$top.gds, header dates zeroed"
