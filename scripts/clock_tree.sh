#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

odb=${ODB:-build/flow/denc_slice/final.odb}
spef_dir=${SPEF_DIR:-build/signoff/denc_slice/parasitics}
engine_views=${ENGINE_VIEWS:-build/handoff/denc_engine}
out=${OUT:-build/own_sta/clock_tree.txt}
folder=${CLOCK_TREE_DIR:-build/own_sta/clock_tree}
session_limit=${SESSION_TIMEOUT:-1800}
export TOP_ENGINE_MAX=${TOP_ENGINE_MAX:-25}
export BRANCH_SPREAD_MAX=${BRANCH_SPREAD_MAX:-40}
insertion_max_slow=${INSERTION_MAX_slow:-550}
insertion_max_fast=${INSERTION_MAX_fast:-350}

fail() { echo "clock_tree: FAIL: $*"; exit 1; }

# inputs
command -v openroad > /dev/null || fail "openroad is not on PATH"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$odb" "$spef_dir/SS.spef" "$spef_dir/FF.spef" "$engine_views/denc_engine_slow.lib" \
  "$engine_views/denc_engine_fast.lib" flow/sdc/denc_slice.sdc; do
  [ -s "$file" ] || fail "missing input $file"
done
mkdir -p "$folder" "$(dirname "$out")"
: > "$out"

# one session for each corner
failed=0
for corner in slow fast; do
  kit=$([ $corner = slow ] && echo SS || echo FF)
  limit=insertion_max_$corner
  start=$(date +%s)
  ODB=$odb SPEF=$spef_dir/$kit.spef ENGINE_VIEWS=$engine_views CORNER=$corner TABLE=$folder/$corner.txt \
    INSERTION_MAX=${!limit} timeout "$session_limit" \
    openroad -no_splash -no_init -exit -threads 4 scripts/clock_tree.tcl > "$folder/$corner.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  grep '^clock_tree: \(PASS\|FAIL\)' "$folder/$corner.log"
  if ! grep -q '^clock_tree: done' "$folder/$corner.log"; then
    echo "clock_tree: FAIL: $corner session did not finish (status $status, $seconds s), see $folder/$corner.log"
    failed=1
    continue
  fi
  [ $status = 0 ] || failed=1
  echo "clock_tree: $corner session $seconds s"
  cat "$folder/$corner.txt" >> "$out"
done

echo "clock_tree: branch table in $out"
[ $failed = 0 ] || { echo "clock_tree: FAIL"; exit 1; }
echo "clock_tree: PASS"
