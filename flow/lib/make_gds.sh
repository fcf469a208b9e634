#!/bin/sh
# Merge, seal and fill the final layout into one GDS.
set -e
final=$BUILD_DIR/final
top=$DESIGN_TOP
kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout

# MERGE
lefs=""
for name in sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 \
    RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
  lefs="$lefs $PLATFORM_DIR/lef/$name.lef"
done
cells=""
for name in sg13g2_stdcell sg13g2_io bondpad_70x70 \
    RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
  cells="$cells $PLATFORM_DIR/gds/$name.gds"
done
klayout -zz -r flow/lib/merge_gds.py -rd def_file="$final/$top.def" -rd lefs="$lefs" \
  -rd gds_files="$cells" -rd lyt="$PLATFORM_DIR/sg13g2.lyt" -rd out="$final/$top.merged.gds"

# SEAL RING
# The ring spans the die; its size comes from the DEF. The kit's ring cell takes its
# length along x from the height argument, so the die's width and height go in swapped.
set -- $(awk '/^DIEAREA/ {print $7, $8, $2; exit}' "$final/$top.def")
units=$(awk '/^UNITS DISTANCE MICRONS/ {print $4; exit}' "$final/$top.def")
width=$(echo "$1 $units" | awk '{printf "%.3f", $1 / $2}')
height=$(echo "$2 $units" | awk '{printf "%.3f", $1 / $2}')
PDK=ihp-sg13g2 KLAYOUT_PATH=$kit klayout -n sg13g2 -zz -r "$kit/tech/scripts/sealring.py" \
  -rd width="$height" -rd height="$width" -rd input="$final/$top.merged.gds" \
  -rd output="$final/$top.sealed.gds"

# METAL FILL
klayout -zz -r flow/lib/metal_fill.py -rd input="$final/$top.sealed.gds" \
  -rd output="$final/$top.gds" -rd seal_margin="$SEAL_MARGIN" -rd die_width="$width" -rd die_height="$height"
rm -f "$final/$top.merged.gds" "$final/$top.sealed.gds"
echo "gds: $final/$top.gds, die $width x $height um"
