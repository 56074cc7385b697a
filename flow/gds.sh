#!/usr/bin/env bash
# usage: flow/gds.sh LEVEL TOP [BLOCK_GDS...]
set -euo pipefail
level=$1
top=$2
shift 2
out=build/$level
platform=$FLOW_HOME/platforms/asap7

# the technology file gives the LEF paths from the DEF's folder, because paths
# from anywhere else lose the vias with only a warning
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for flavour in L R SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef"
done
for macro in fakeram7_64x256 fakeregfile_128x64 fakeram_256x128; do
  lefs="$lefs $platform/lef/$macro.lef"
done
for gds in "$@"; do
  block=$(basename "$(dirname "$gds")")
  lefs="$lefs $PWD/build/$block/$block.lef"
done
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$out/klayout.lyt" --lef-files $lefs --reference-dir "$PWD/$out"

# the memories have no layout in the kit, so their cells stay empty
gds_files=""
for flavour in L R SL; do
  gds_files="$gds_files $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds"
done
for gds in "$@"; do
  gds_files="$gds_files $PWD/$gds"
done
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$top" -rd in_def="$out/6_final.def" \
  -rd in_files="$gds_files" -rd seal_file="" -rd out_file="$out/6_final.gds" \
  -rd tech_file="$out/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
