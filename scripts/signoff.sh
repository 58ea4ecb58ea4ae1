#!/usr/bin/env bash
# every level from the committed sources to GDS, then the sign-off command and the project's own checks
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
out=build/signoff_all
mkdir -p "$out"
passed=0
failed=0
names=()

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

shift_power=(-D power_mode=shift -D power_run=test=shift,seed=4 -D power_from=shift_start_ns -D power_to=shift_end_ns)

# layouts
step engine_flow make -s engine-final views THREADS=$threads
step slice_flow make -s slice-final THREADS=$threads

# the committed bump file must be the one that the routed slice gives
step bumps_current bash -c "ODB=build/flow/denc_slice/final.odb OUT=$out/bumps.toml PITCH=50 openroad -exit -no_init scripts/bumps.tcl && cmp $out/bumps.toml signoff/denc_slice.bumps.toml"

# sign-off; the whole runs renew runs/signoff.csv
declare -A jobs
launch() {
  local name=$1
  shift
  echo "=== $name $(date +%T) (background)"
  ( "$@" > "$out/$name.log" 2>&1 ) &
  jobs[$name]=$!
}
collect() {
  local name
  for name in "$@"; do
    if wait "${jobs[$name]}"; then
      passed=$((passed + 1))
      echo "PASS $name"
    else
      failed=$((failed + 1))
      names+=("$name")
      echo "FAIL $name"
      tail -30 "$out/$name.log"
    fi
  done
}
# the slice's levels check reads the engine's whole run, and both whole runs write the record, so the
# whole runs go one after the other, with the shift-mode drop runs beside them
launch engine_shift_ir signoff run signoff/denc_engine.toml "${shift_power[@]}" --only power,ir --out build/signoff/denc_engine_shift
launch slice_shift_ir signoff run signoff/denc_slice.toml "${shift_power[@]}" --only power,ir --out build/signoff/denc_slice_shift
step engine_signoff signoff run signoff/denc_engine.toml --record
step slice_signoff signoff run signoff/denc_slice.toml --record
collect engine_shift_ir slice_shift_ir

# the project's own checks
python3 -m pip install --quiet matplotlib > "$out/pip.log" 2>&1 || echo "matplotlib not installed: see $out/pip.log"
step xcheck bash scripts/xcheck.sh
step scan_flush_engine bash scripts/scan_flush.sh denc_engine build/flow/denc_engine/final.v build/flow/denc_engine/reports/scan_chains.tsv
step scan_flush_slice bash scripts/scan_flush.sh denc_slice build/flow/denc_slice/final.v build/flow/denc_slice/reports/scan_chains.tsv \
  build/flow/denc_engine/final.v build/flow/denc_engine/reports/scan_chains.tsv
step idle_ratio bash scripts/idle_ratio.sh build/flow/denc_slice/final.v build/flow/denc_engine/final.v \
  build/signoff/denc_slice/parasitics/TT.spef build/signoff/denc_engine/parasitics/TT.spef
step flat_timing bash scripts/flat_timing.sh
step stagger bash scripts/stagger.sh --doc doc/scan_chains.rst
step slvt_share bash scripts/slvt_share.sh
step level_figures bash scripts/level_figures.sh
step ir_maps_engine bash scripts/ir_maps.sh --level denc_engine
step ir_maps_slice bash scripts/ir_maps.sh --level denc_slice

for name in "${names[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
