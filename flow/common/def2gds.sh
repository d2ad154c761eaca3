#!/bin/sh
# Streams a routed DEF to GDS with the kit's cell layouts and layer map
# usage: def2gds.sh DESIGN DEF GDS
set -eu

design=$1
def=$2
gds=$3
platform=$FLOW_HOME/platforms/asap7

# The technology file names its LEFs relative to the DEF's folder. Written for
# any other folder, the GDS loses its vias with only a warning.
folder=$(dirname "$def")
lyt=$folder/klayout.lyt
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
  --reference-dir "$folder"

klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file= \
  -rd out_file="$gds" \
  -rd tech_file="$lyt" \
  -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"
