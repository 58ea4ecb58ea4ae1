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

shift_power=(-D power_mode=shift -D power_run=shift -D power_from=shift_start_ns -D power_to=shift_end_ns)

# layouts
step engine_flow make -s engine-final views THREADS=$threads
step slice_flow make -s slice-final THREADS=$threads

# sign-off, the engine whole first
step engine_signoff signoff run signoff/denc_engine.toml
step engine_shift_ir signoff run signoff/denc_engine.toml "${shift_power[@]}" --only power,ir --out build/signoff/denc_engine_shift
step slice_signoff signoff run signoff/denc_slice.toml
step slice_shift_ir signoff run signoff/denc_slice.toml "${shift_power[@]}" --only power,ir --out build/signoff/denc_slice_shift

# the project's own checks
step xcheck bash scripts/xcheck.sh

for name in "${names[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
