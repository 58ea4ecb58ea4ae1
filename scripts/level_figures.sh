#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

engine_odb=${ENGINE_ODB:-build/flow/denc_engine/final.odb}
slice_odb=${SLICE_ODB:-build/flow/denc_slice/final.odb}
out=${LEVEL_FIGURES_OUT:-build/own_sta/level_figures}
while [ $# -gt 0 ]; do
  case $1 in
    --engine-odb) engine_odb=$2; shift ;;
    --slice-odb) slice_odb=$2; shift ;;
    --out) out=$2; shift ;;
    *) echo "usage: $0 [--engine-odb FILE] [--slice-odb FILE] [--out DIR]"; exit 1 ;;
  esac
  shift
done

fail() { echo "level_figures: FAIL: $*"; exit 1; }

command -v openroad > /dev/null || fail "openroad is not on PATH"
mkdir -p "$out"
for level in engine slice; do
  odb=${level}_odb
  [ -s "${!odb}" ] || fail "missing database ${!odb}"
  ODB=${!odb} timeout 600 openroad -exit -no_init -threads 1 scripts/own/cell_survey.tcl > "$out/$level.log" 2>&1 ||
    fail "openroad could not survey ${!odb}, see $out/$level.log"
  grep -P '^(top|die|core|macro|cells)\t' "$out/$level.log" > "$out/$level.tsv"
done
grep -qP '^top\tdenc_engine$' "$out/engine.tsv" || fail "$engine_odb does not hold denc_engine"
grep -qP '^top\tdenc_slice$' "$out/slice.tsv" || fail "$slice_odb does not hold denc_slice"

awk -F'\t' '
  FILENAME ~ /engine.tsv$/ {
    if ($1 == "die") { die_w = $4 - $2; die_h = $5 - $3 }
    if ($1 == "core") { core_w = $4 - $2; core_h = $5 - $3 }
    if ($1 == "macro") macros += $4
    if ($1 == "cells" && $2 != "physical") cells += $4
    if ($1 == "cells" && $2 == "physical") physical += $4
  }
  FILENAME ~ /slice.tsv$/ {
    if ($1 == "die") { slice_w = $4 - $2; slice_h = $5 - $3 }
    if ($1 == "macro" && $3 == "denc_engine") {
      engines++; name[engines] = $2; x0[engines] = $5; y0[engines] = $6; x1[engines] = $7; y1[engines] = $8
    }
  }
  END {
    if (!core_w || !cells) { print "level_figures: FAIL: the engine database has no core or no cells"; exit 1 }
    if (engines < 2) { print "level_figures: FAIL: the slice holds fewer than two engines"; exit 1 }
    core = core_w * core_h
    printf "engine (denc_engine)\n"
    printf "  die %.3f x %.3f um, core %.3f x %.3f um = %.1f um2, macros %.1f um2\n", die_w, die_h, core_w, core_h, core, macros
    printf "  standard cells %.1f um2 (logic cells; taps, fill and decap %.1f um2 apart)\n", cells, physical
    printf "  utilization %.1f%% (cells and macros over core, as the specification measures it), target 54%%\n", 100 * (cells + macros) / core
    printf "  standard cells over core minus macros %.1f%%\n", 100 * cells / (core - macros)

    # engines by x, edge-to-edge distance between neighbours
    for (i = 1; i <= engines; i++) for (j = i + 1; j <= engines; j++) if (x0[j] < x0[i]) {
      t = name[i]; name[i] = name[j]; name[j] = t; t = x0[i]; x0[i] = x0[j]; x0[j] = t
      t = y0[i]; y0[i] = y0[j]; y0[j] = t; t = x1[i]; x1[i] = x1[j]; x1[j] = t; t = y1[i]; y1[i] = y1[j]; y1[j] = t
    }
    printf "slice (denc_slice)\n  die %.3f x %.3f um = %.1f um2\n", slice_w, slice_h, slice_w * slice_h
    widening = 0
    for (i = 1; i < engines; i++) {
      gap_x = x0[i + 1] - x1[i]
      gap_y = (y0[i + 1] > y1[i]) ? y0[i + 1] - y1[i] : ((y0[i] > y1[i + 1]) ? y0[i] - y1[i + 1] : -1)
      channel = gap_x > gap_y ? gap_x : gap_y
      over = channel > 12 ? ", over 12 um" : ""
      if (channel > 12) failed = 1
      printf "  channel %s to %s: %.3f um%s\n", name[i], name[i + 1], channel, over
      widening += 12 - channel
    }

    # engine core from the measured cell and macro area at 54%, same aspect; margins and the row kept
    new_core = (cells + macros) / 0.54
    new_core_w = sqrt(new_core * core_w / core_h)
    new_core_h = new_core / new_core_w
    new_die_w = new_core_w + die_w - core_w
    new_die_h = new_core_h + die_h - core_h
    new_slice_w = slice_w + engines * (new_die_w - die_w) + widening
    new_slice_h = slice_h + (new_die_h - die_h)
    printf "at 54%% engine utilization and 12 um channels (%.1f um2 of cells, engines in one row)\n", cells
    printf "  engine core %.3f x %.3f um = %.1f um2, engine %.3f x %.3f um\n", new_core_w, new_core_h, new_core, new_die_w, new_die_h
    printf "  slice die %.3f x %.3f um = %.1f um2 (%+.1f%% against the measured die)\n", new_slice_w, new_slice_h,
      new_slice_w * new_slice_h, 100 * (new_slice_w * new_slice_h / (slice_w * slice_h) - 1)
    exit failed
  }' "$out/engine.tsv" "$out/slice.tsv"
status=$?
[ $status = 0 ] && echo "level_figures: PASS" || echo "level_figures: FAIL"
exit $status
