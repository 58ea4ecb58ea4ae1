#!/usr/bin/env bash
# usage: scripts/engine_inputs.sh VIEWS SIGNOFF_OUT REPORT [MODE] [CORNER]
# worst setup and hold at the engines' data inputs in the routed slice, read with the engine timing views
# in the folder VIEWS (the flow's build/flow/denc_engine/views, or the hand-off's build/handoff/denc_engine)
# and the extraction of the sign-off run in SIGNOFF_OUT; a diagnosis beside sign-off (design review C23),
# which reports only each mode's worst path
set -u
cd "$(dirname "$0")/.."
views=$1 signoff_out=$2 report=$3 mode=${4:-func} corner=${5:-slow}
kit=$(case $corner in slow) echo SS ;; typical) echo TT ;; fast) echo FF ;; esac)
fail() { echo "engine_inputs: FAIL: $*"; exit 1; }
for file in "$views/denc_engine_$corner.lib" "$views/denc_engine.lef" "$signoff_out/parasitics/$kit.spef" build/flow/denc_slice/final.odb; do
  [ -s "$file" ] || fail "missing input $file"
done
# the flow's sessions read a block's views from FLOW_DIR/BLOCK/views
flow_dir=$(mktemp -d)
trap 'rm -rf "$flow_dir"' EXIT
mkdir -p "$flow_dir/denc_engine"
ln -s "$(realpath "$views")" "$flow_dir/denc_engine/views"
FLOW_DIR=$flow_dir LEVEL=denc_slice LEVEL_DIR=build/flow/denc_slice PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7} \
  THREADS=${THREADS:-2} CORNER=$corner MODE=$mode SPEF=$signoff_out/parasitics/$kit.spef \
  openroad -exit -no_init -threads "${THREADS:-2}" scripts/own/engine_inputs.tcl > "$report" 2>&1 || fail "the session failed: see $report"
grep -q "^engine data inputs: " "$report" || fail "no count of engine inputs in $report"
grep -q "slack (MET)\|slack (VIOLATED)" "$report" || fail "no path in $report"
echo "engine_inputs: $mode $corner, views $views: $report"
