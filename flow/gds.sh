#!/bin/sh
# GDS merge

set -e
platform_dir=$FLOW_HOME/platforms/asap7
build_dir=$BUILD_DIR
mkdir -p "$build_dir/objects"

# Write a KLayout technology whose LEF paths count from the DEF's folder
# With paths counted from anywhere else, KLayout drops the signal vias with only a warning.
lef_files="$platform_dir/lef/asap7_tech_1x_201209.lef"
for flavour in R L SL; do
  lef_files="$lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef"
done
for macro in $MACRO_NAMES; do
  lef_files="$lef_files $platform_dir/lef/$macro.lef"
done
for block in $BLOCK_NAMES; do
  lef_files="$lef_files $(realpath "$BLOCK_VIEW_DIR/$block.lef")"
done
echo "Writing $build_dir/objects/klayout.lyt"
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform_dir/KLayout/asap7.lyt" \
  --output "$build_dir/objects/klayout.lyt" --lef-files $lef_files --reference-dir "$build_dir"

# Merge the kit cells' and the tiles' layouts into the routed DEF
# The SRAM models have no layout in the kit, so their cells are left empty and sign-off reads them
# as black boxes by their LEFs.
gds_files=""
for flavour in R L SL; do
  gds_files="$gds_files $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds"
done
for block in $BLOCK_NAMES; do
  gds_files="$gds_files $(realpath "$BLOCK_VIEW_DIR/6_final.gds")"
done
echo "Streaming $build_dir/6_final.def to $build_dir/6_final.gds"
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$LEVEL" -rd in_def="$build_dir/6_final.def" \
  -rd in_files="$gds_files" -rd seal_file="" -rd out_file="$build_dir/6_final.gds" \
  -rd tech_file="$build_dir/objects/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
echo "Wrote $build_dir/6_final.gds"
