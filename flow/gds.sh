#!/bin/sh
# Streams the final DEF to GDS with KLayout, the platform's layer map and the cells' GDS.
# The fakeram macros have no GDS in the kit and stay empty cells.
set -eu

build=$1
platform=$build/platform
lefs="$platform/lef/asap7_tech_1x_201209.lef"
gds=""
for tag in L R SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef"
  gds="$gds $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds"
done
for master in fakeram_256x128 fakeram7_256x34 fakeram7_256x256 fakeram7_128x64; do
  lefs="$lefs $platform/lef/$master.lef"
done

# KLayout finds the LEFs relative to the DEF's folder, or streams without vias.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" --lef-files $lefs --reference-dir "$build"

GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=orthez_mcd -rd in_def="$build/final.def" \
  -rd in_files="$gds" -rd seal_file="" -rd out_file="$build/final.tmp.gds" \
  -rd tech_file="$build/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
mv "$build/final.tmp.gds" "$build/final.gds"
