#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

engine_odb=${ENGINE_ODB:-build/flow/denc_engine/final.odb}
slice_odb=${SLICE_ODB:-build/flow/denc_slice/final.odb}
out=${SLVT_OUT:-build/own_sta/slvt}
max_share=35
while [ $# -gt 0 ]; do
  case $1 in
    --engine-odb) engine_odb=$2; shift ;;
    --slice-odb) slice_odb=$2; shift ;;
    --out) out=$2; shift ;;
    *) echo "usage: $0 [--engine-odb FILE] [--slice-odb FILE] [--out DIR]"; exit 1 ;;
  esac
  shift
done

fail() { echo "slvt_share: FAIL: $*"; exit 1; }

command -v openroad > /dev/null || fail "openroad is not on PATH"
mkdir -p "$out"
for level in engine slice; do
  odb=${level}_odb
  [ -s "${!odb}" ] || fail "missing database ${!odb}"
  ODB=${!odb} timeout 600 openroad -exit -no_init -threads 1 scripts/own/cell_survey.tcl > "$out/$level.log" 2>&1 ||
    fail "openroad could not survey ${!odb}, see $out/$level.log"
  grep -P '^(top|die|core|macro|cells)\t' "$out/$level.log" > "$out/$level.tsv"
  grep -qP '^cells\t' "$out/$level.tsv" || fail "no standard cells found in ${!odb}"
done
grep -qP '^top\tdenc_engine$' "$out/engine.tsv" || fail "$engine_odb does not hold denc_engine"
grep -qP '^top\tdenc_slice$' "$out/slice.tsv" || fail "$slice_odb does not hold denc_slice"
engines=$(grep -cP '^macro\t\S+\tdenc_engine\t' "$out/slice.tsv")
[ "$engines" -gt 0 ] || fail "the slice holds no denc_engine instance"

# logic cells only: taps, fill and decap have no signal pin and are left out
awk -F'\t' -v engines="$engines" -v limit=$max_share '
  FILENAME ~ /engine.tsv$/ && $1 == "cells" && $2 != "physical" {
    engine_cells += $3; engine_area += $4
    if ($2 == "SL") { engine_slvt += $3; engine_slvt_area += $4 }
  }
  FILENAME ~ /slice.tsv$/ && $1 == "cells" && $2 != "physical" {
    top_cells += $3; top_area += $4
    if ($2 == "SL") { top_slvt += $3; top_slvt_area += $4 }
  }
  function row(name, cells, slvt, area, slvt_area) {
    share = 100 * slvt / cells
    printf "%-28s %8d %7d %6.1f%% %11.1f %10.1f %6.1f%%\n", name, cells, slvt, share, area, slvt_area, 100 * slvt_area / area
    if (share > limit) failed = 1
  }
  END {
    printf "%-28s %8s %7s %7s %11s %10s %7s\n", "level", "cells", "SLVT", "share", "area um2", "SLVT um2", "area"
    row("denc_engine", engine_cells, engine_slvt, engine_area, engine_slvt_area)
    row("denc_slice top logic", top_cells, top_slvt, top_area, top_slvt_area)
    row(sprintf("denc_slice with %d engines", engines), top_cells + engines * engine_cells,
        top_slvt + engines * engine_slvt, top_area + engines * engine_area, top_slvt_area + engines * engine_slvt_area)
    printf "limit: SLVT at most %d%% of cells at every level; the area share is reported only\n", limit
    exit failed
  }' "$out/engine.tsv" "$out/slice.tsv"
status=$?
[ $status = 0 ] && echo "slvt_share: PASS" || echo "slvt_share: FAIL"
exit $status
