#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

slice_netlist=${SLICE_NETLIST:-build/signoff/denc_slice/layout/final.v}
engine_netlist=${ENGINE_NETLIST:-build/signoff/denc_engine/layout/final.v}
slice_spef=${SLICE_PARASITICS:-build/signoff/denc_slice/parasitics}
engine_spef=${ENGINE_PARASITICS:-build/signoff/denc_engine/parasitics}
out=${FLAT_OUT:-build/own_sta/flat}
sdc=${SLICE_SDC:-flow/sdc/denc_slice.sdc}
session_limit=${SESSION_TIMEOUT:-1800}
jobs=${JOBS:-3}
max_unannotated_pct=${MAX_UNANNOTATED_PCT:-0.1}
parasitics=1
while [ $# -gt 0 ]; do
  case $1 in
    --no-spef) parasitics=0 ;;
    --slice-netlist) slice_netlist=$2; shift ;;
    --engine-netlist) engine_netlist=$2; shift ;;
    --slice-spef) slice_spef=$2; shift ;;
    --engine-spef) engine_spef=$2; shift ;;
    --out) out=$2; shift ;;
    *) echo "usage: $0 [--no-spef] [--slice-netlist FILE] [--engine-netlist FILE] [--slice-spef DIR]" \
         "[--engine-spef DIR] [--out DIR]"; exit 1 ;;
  esac
  shift
done

fail() { echo "flat_timing: FAIL: $*"; exit 1; }

# inputs
command -v sta > /dev/null || fail "sta is not on PATH"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
inputs="$sdc $slice_netlist $engine_netlist"
if [ $parasitics = 1 ]; then
  inputs="$inputs $slice_spef/SS.spef $slice_spef/FF.spef $engine_spef/SS.spef $engine_spef/FF.spef"
fi
for file in $inputs; do
  [ -s "$file" ] || fail "missing input $file"
done
rm -rf "$out"
mkdir -p "$out/spef"

# parasitics in the timer's naming
if [ $parasitics = 1 ]; then
  # the sign-off names its parasitics by the kit's corners
  for corner in slow fast; do
    kit=$([ $corner = slow ] && echo SS || echo FF)
    perl -p scripts/own/spef_names.pl "$slice_spef/$kit.spef" > "$out/spef/slice_$corner.spef" || fail "cannot read $slice_spef/$kit.spef"
    perl -p scripts/own/spef_names.pl "$engine_spef/$kit.spef" > "$out/spef/engine_$corner.spef" || fail "cannot read $engine_spef/$kit.spef"
  done
else
  echo "flat_timing: DEVELOPMENT RUN without parasitics and with ideal clocks: not a sign-off figure"
fi

# one sta session for each mode and corner
run_session() {
  local mode=$1 corner=$2 folder=$out/$1_$2 spef_slice="" spef_engine=""
  mkdir -p "$folder"
  if [ $parasitics = 1 ]; then
    spef_slice=$out/spef/slice_$corner.spef
    spef_engine=$out/spef/engine_$corner.spef
  fi
  OUT=$folder CORNER=$corner SIGNOFF_MODE=$mode SDC=$sdc \
    SLICE_NETLIST=$slice_netlist ENGINE_NETLIST=$engine_netlist SLICE_SPEF=$spef_slice ENGINE_SPEF=$spef_engine \
    timeout "$session_limit" sta -no_init -no_splash -exit -threads 1 scripts/own/flat_timing.tcl > "$folder/sta.log" 2>&1
  echo $? > "$folder/status"
}
export -f run_session
export out parasitics slice_netlist engine_netlist sdc session_limit
printf '%s\n' "func slow" "func fast" "shift slow" "shift fast" "capture slow" "capture fast" |
  xargs -P "$jobs" -L 1 bash -c 'run_session $0 $1'

# table
failed=0
note() { echo "  $*"; }
printf '%-8s %-5s %10s %12s %10s %12s  %s\n' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "unannotated loaded drivers"
for mode in func shift capture; do
  for corner in slow fast; do
    folder=$out/${mode}_$corner
    result=$folder/result.txt
    status=$(cat "$folder/status" 2>/dev/null || echo none)
    if [ "$status" = 124 ]; then
      printf '%-8s %-5s timed out after %s s\n' $mode $corner "$session_limit"; failed=1; continue
    fi
    if [ "$status" != 0 ] || ! grep -q '^done' "$result" 2>/dev/null; then
      printf '%-8s %-5s sta failed (status %s), see %s\n' $mode $corner "$status" "$folder/sta.log"; failed=1; continue
    fi
    read -r _ setup_wns setup_tns < <(grep '^setup' "$result")
    read -r _ hold_wns hold_tns < <(grep '^hold' "$result")
    read -r _ unlinked unlinked_names < <(grep '^unlinked' "$result")
    annotation="not read"
    if [ $parasitics = 1 ]; then
      read -r _ missing drivers < <(grep '^unannotated' "$result")
      share=$(awk -v m="$missing" -v d="$drivers" 'BEGIN { printf "%.3f", d ? 100 * m / d : 100 }')
      annotation="$missing of $drivers ($share%)"
      if awk -v s="$share" -v l="$max_unannotated_pct" 'BEGIN { exit !(s > l) }'; then
        annotation="$annotation, over $max_unannotated_pct%, see $folder/unannotated.rpt"; failed=1
      fi
    fi
    printf '%-8s %-5s %10.3f %12.3f %10.3f %12.3f  %s\n' $mode $corner "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns" "$annotation"
    if [ "$unlinked" != 0 ]; then note "$unlinked instances not linked: $unlinked_names"; failed=1; fi
    # a warning from the netlist, the parasitics or the SDC read flat is a fault here
    warnings=$(grep -cE '^(Warning|Error)' "$folder/sta.log")
    if [ "$warnings" != 0 ]; then
      note "$warnings warnings, first: $(grep -m1 -E '^(Warning|Error)' "$folder/sta.log")"; failed=1
    fi
    if awk -v s="$setup_wns" -v h="$hold_wns" 'BEGIN { exit !(s < 0 || h < 0) }'; then failed=1; fi
  done
done

# paths through the engine ports
echo
echo "worst paths through the engine ports (slack ns, startpoint, endpoint)"
for mode in func shift capture; do
  for corner in slow fast; do
    result=$out/${mode}_$corner/result.txt
    [ -f "$result" ] || continue
    for side in setup hold; do
      grep -P "^crossing\t$side\t" "$result" | head -3 | while IFS=$'\t' read -r _ _ slack start end; do
        printf '%-8s %-5s %-5s %8.3f  %s -> %s\n' $mode $corner $side "$slack" "$start" "$end"
      done
    done
  done
done
echo "full paths: $out/MODE_CORNER/{setup,hold,crossing_setup,crossing_hold}.rpt"

echo
if [ $parasitics = 0 ]; then
  echo "flat_timing: DEVELOPMENT RUN without parasitics and with ideal clocks: not a sign-off figure"
fi
if [ $failed = 1 ]; then
  echo "flat_timing: FAIL"
  exit 1
fi
echo "flat_timing: PASS"
