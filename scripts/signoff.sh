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

# sign-off, the engine whole first
step engine_signoff signoff run signoff/denc_engine.toml
step engine_shift_ir signoff run signoff/denc_engine.toml "${shift_power[@]}" --only power,ir --out build/signoff/denc_engine_shift
step slice_signoff signoff run signoff/denc_slice.toml
step slice_shift_ir signoff run signoff/denc_slice.toml "${shift_power[@]}" --only power,ir --out build/signoff/denc_slice_shift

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
