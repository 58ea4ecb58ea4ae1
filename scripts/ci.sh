#!/usr/bin/env bash
# the landing checks: function and lock at the slice, the engine placed, early sign-off at both levels
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
export TMPDIR=/tmp
mkdir -p build/ci
passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$(date +%s)
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
    tail -40 "build/ci/$name.log"
  fi
}

step model python3 model/denc.py
step cases make -s cases-check
step function signoff run signoff/denc_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/function
step engine_place make -s engine THREADS=$threads
step engine_targets env LEVEL=denc_engine STAGE=place ODB=build/flow/denc_engine/place.odb openroad -exit -no_init scripts/check_floorplan.tcl
step engine_early signoff run signoff/denc_engine.toml --early build/flow/denc_engine/place.odb --out build/ci/engine_early
step slice_synth make -s build/flow/denc_slice/synth.v THREADS=$threads
step slice_early signoff run signoff/denc_slice.toml --early build/flow/denc_slice/synth.v --out build/ci/slice_early

for name in "${names[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
