#!/usr/bin/env bash
# every level from the committed sources to GDS, then the sign-off command, the project's own checks and
# the hand-off views; RELEASE=1 then runs the sign-off command at both levels once more with its release
# bars, which compare the figures with the record that the whole runs before wrote (the command refuses
# --record and --release together)
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
out=build/signoff_all
mkdir -p "$out"
passed=0
failed=0
names=()
whole=(--record)
echo "=== make signoff, $threads threads, release bars ${RELEASE:-0}, commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
run_start=$(date +%s)

step() {
  local name=$1
  shift
  echo "=== $name $(date +%T)"
  local start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
    tail -30 "$out/$name.log"
  fi
}

declare -A jobs started
launch() {
  local name=$1
  shift
  echo "=== $name $(date +%T) (background)"
  started[$name]=$(date +%s)
  ( "$@" > "$out/$name.log" 2>&1 ) &
  jobs[$name]=$!
}
collect() {
  local name
  for name in "$@"; do
    if wait "${jobs[$name]}"; then
      passed=$((passed + 1))
      echo "PASS $name ($(( $(date +%s) - ${started[$name]} )) s)"
    else
      failed=$((failed + 1))
      names+=("$name")
      echo "FAIL $name ($(( $(date +%s) - ${started[$name]} )) s)"
      tail -30 "$out/$name.log"
    fi
  done
}

shift_power=(-D power_mode=shift -D power_run=test=shift,seed=4 -D power_from=shift_start_ns -D power_to=shift_end_ns)

# the engine, then its sign-off beside the slice's layout: the slice's levels check reads the engine's
# whole run, and both whole runs write the record, so the engine's ends before the slice's starts
step engine_flow make -s engine-final views THREADS=$threads
# the engine's hand-off timing views, which the slice's sign-off reads (design review C23)
step engine_handoff_views make -s -j 3 handoff-blocks THREADS=$((threads / 3 > 0 ? threads / 3 : 1))
launch engine_signoff signoff run signoff/denc_engine.toml "${whole[@]}" -j 4
launch engine_shift_ir signoff run signoff/denc_engine.toml "${shift_power[@]}" --only power,ir --out build/signoff/denc_engine_shift
step slice_flow make -s slice-final THREADS=$threads

# the committed bump file must be the one that the routed slice gives
step bumps_current bash -c "ODB=build/flow/denc_slice/final.odb OUT=$out/bumps.toml PITCH=50 openroad -exit -no_init scripts/bumps.tcl && cmp $out/bumps.toml signoff/denc_slice.bumps.toml"

collect engine_signoff engine_shift_ir
launch slice_shift_ir signoff run signoff/denc_slice.toml "${shift_power[@]}" --only power,ir --out build/signoff/denc_slice_shift
step slice_signoff signoff run signoff/denc_slice.toml "${whole[@]}" -j 11
collect slice_shift_ir

# the project's own checks, side by side, and the hand-off views
python3 -m pip install --quiet matplotlib > "$out/pip.log" 2>&1 || echo "matplotlib not installed: see $out/pip.log"
launch xcheck bash scripts/xcheck.sh
launch scan_flush_engine bash scripts/scan_flush.sh denc_engine build/flow/denc_engine/final.v build/flow/denc_engine/reports/scan_chains.tsv
launch scan_flush_slice bash scripts/scan_flush.sh denc_slice build/flow/denc_slice/final.v build/flow/denc_slice/reports/scan_chains.tsv \
  build/flow/denc_engine/final.v build/flow/denc_engine/reports/scan_chains.tsv
launch idle_ratio bash scripts/idle_ratio.sh build/flow/denc_slice/final.v build/flow/denc_engine/final.v \
  build/signoff/denc_slice/parasitics/TT.spef build/signoff/denc_engine/parasitics/TT.spef
launch flat_timing bash scripts/flat_timing.sh
launch clock_tree bash scripts/clock_tree.sh
launch stagger bash scripts/stagger.sh --doc doc/scan_chains.rst
launch slvt_share bash scripts/slvt_share.sh
launch level_figures bash scripts/level_figures.sh
export IR_MAPS_RUN="make signoff at $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
launch ir_maps_engine bash scripts/ir_maps.sh --level denc_engine
launch ir_maps_slice bash scripts/ir_maps.sh --level denc_slice
launch drc_markers "$PYTHON_EXE" scripts/drc_markers.py build/signoff/denc_slice/drc/violations.txt build/flow/denc_slice/final.def \
  build/flow/denc_engine/final.def "$PLATFORM_DIR/lef/fakeram7_128x64.lef"
launch handoff make -s handoff THREADS=$threads
collect xcheck scan_flush_engine scan_flush_slice idle_ratio flat_timing clock_tree stagger slvt_share level_figures \
  ir_maps_engine ir_maps_slice drc_markers handoff

# the release bars, on the record just written
if [ "${RELEASE:-0}" = 1 ]; then
  launch engine_release signoff run signoff/denc_engine.toml --release -j 4 --out build/signoff/denc_engine_release
  step slice_release signoff run signoff/denc_slice.toml --release -j 11 --out build/signoff/denc_slice_release
  collect engine_release
fi

for name in "${names[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed, $(( ($(date +%s) - run_start) / 60 )) minutes"
[ $failed -eq 0 ]
