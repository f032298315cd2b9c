#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# gds.sh : stream the final DEF with cell and block layouts
# ---------------------------------------------------------------------------
set -euo pipefail

level=$1
build_dir=build/$level
out=$build_dir/final
platform=$FLOW_HOME/platforms/asap7

# KLayout reads the LEFs named in its technology file relative to the DEF
lefs=($platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef)
layouts=($platform/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)
case $level in
  ioc_slice)
    lefs+=($platform/lef/fakeregfile_64x64.lef $platform/lef/fakeregfile_32x46.lef) ;;
  illite_ioc)
    for block in ioc_slice ioc_fabric; do
      lefs+=($PWD/build/$block/${TOP_VIEWS:-handoff}/$block.lef)
      layouts+=($PWD/build/$block/final/final.gds)
    done ;;
esac

$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $out/klayout.lyt \
  --lef-files "${lefs[@]}" \
  --reference-dir $out

# The register files have no layout in the kit, so their cells stay empty
GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz \
  -rd design_name=$level \
  -rd in_def=$out/final.def \
  -rd in_files="${layouts[*]}" \
  -rd seal_file="" \
  -rd out_file=$out/final.gds \
  -rd tech_file=$out/klayout.lyt \
  -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py
