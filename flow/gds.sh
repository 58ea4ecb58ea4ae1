#!/usr/bin/env bash
# usage: flow/gds.sh LEVEL_DIR TOP "LEF files" "GDS files"
set -euo pipefail
dir=$1
top=$2
lefs=$3
gds_files=$4
utils=$FLOW_HOME/util

# the technology's LEF paths count from the DEF's folder, so the .lyt is written beside it
$PYTHON_EXE "$utils/generate_klayout_tech.py" --template "$PLATFORM_DIR/KLayout/asap7.lyt" \
  --output "$dir/klayout.lyt" --lef-files $lefs --reference-dir "$dir"

# the memories are abstracts with no layout
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$top" -rd in_def="$dir/final.def" \
  -rd in_files="$gds_files" -rd seal_file= -rd out_file="$dir/final.gds" \
  -rd tech_file="$dir/klayout.lyt" -rd layer_map= -r "$utils/def2stream.py"
