#!/usr/bin/env bash
# Usage: scripts/idle_ratio.sh SLICE_NETLIST ENGINE_NETLIST [SLICE_SPEF ENGINE_SPEF]
# IDLE_RATIO_DIR sets the work folder, IDLE_RATIO_TIMEOUT each simulation's limit in seconds.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "IDLE RATIO FAIL: $*"
  exit 1
}

slice=${1:-}
engine=${2:-}
slice_spef=${3:-}
engine_spef=${4:-}
out=${IDLE_RATIO_DIR:-build/own_sim/idle_ratio}
limit=${IDLE_RATIO_TIMEOUT:-1200}
max_ratio_pct=15
min_annotated_pct=95

# inputs
for file in "$slice" "$engine"; do
  [[ -n $file && -s $file ]] || fail "missing netlist '$file'"
done
grep -q "^module denc_slice\b" "$slice" || fail "$slice holds no module denc_slice"
grep -q "^module denc_engine\b" "$engine" || fail "$engine holds no module denc_engine"
if [[ -n $slice_spef || -n $engine_spef ]]; then
  for file in "$slice_spef" "$engine_spef"; do
    [[ -n $file && -s $file ]] || fail "missing parasitics '$file'"
  done
fi
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.vcd

# the bench's own runs and clock period, as sign-off runs them
read -r period workload_args idle_args < <(python3 -c '
import json
design = json.load(open("design.json"))
runs = design["bench"]["plusargs"]
pick = lambda name: next(run for run in runs if "+test=" + name in run.split()).replace(" ", ",")
print(design["clocks"][0]["period_ns"], pick("workload"), pick("idle"))') || fail "no workload or idle run in design.json"

# gate-level bench
scripts/scan_flush/cell_models.sh "$out/cells.v" "$slice" "$engine" || fail "cell models from Liberty"

# Verilator 5.046 stops with an internal error in its task localization once the bench is built with
# tracing, so only the lines that instantiate the design are traced and the bench's variables are kept
# public, which keeps them out of tasks; the design keeps its own scope for the same reason
first=$(grep -n "^ *denc_slice dut" tb/denc_tb.sv | cut -d: -f1)
last=$(awk -v first="$first" 'NR > first && /^ *\);/ { print NR; exit }' tb/denc_tb.sv)
[[ -n $first && -n $last ]] || fail "no denc_slice instance in tb/denc_tb.sv"
cat > "$out/trace.vlt" <<CONFIG
\`verilator_config
tracing_off -file "*tb/denc_tb.sv" -lines 1-$((first - 1))
tracing_off -file "*tb/denc_tb.sv" -lines $((last + 1))-1000000
tracing_off -file "*tb/idle_ratio_tb.sv"
no_inline -module "denc_slice"
public_flat_rw -module "denc_tb" -var "*"
CONFIG
if ! timeout $((3 * limit)) verilator --binary --timing --trace-vcd -Wno-fatal -Wno-lint -Wno-style --top-module idle_ratio_tb -j 4 \
  --Mdir "$out/obj" -o sim "$out/trace.vlt" tb/idle_ratio_tb.sv tb/denc_tb.sv "$out/cells.v" "$slice" "$engine" \
  rtl/models/*.sv > "$out/build.log" 2>&1; then
  grep -m 10 "%Error" "$out/build.log"
  fail "Verilator does not build the bench on the netlists"
fi

run_bench() {
  local name=$1
  shift
  timeout "$limit" "$out/obj/sim" "$@" "+period_ns=$period" > "$out/$name.log" 2>&1
  local status=$?
  [[ $status -eq 124 ]] && fail "$name run timed out after $limit s"
  [[ $status -ne 0 ]] && { tail -5 "$out/$name.log"; fail "$name run ended with status $status"; }
  return 0
}

figure() {
  local value
  value=$(awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "$out/$1.log" | tail -1)
  [[ -n $value ]] || fail "$1 run printed no FIGURE $2"
  echo "$value"
}

# full runs for the windows, then one run per window that writes its activity
run_bench workload ${workload_args//,/ }
run_bench idle ${idle_args//,/ }
for name in workload idle; do
  if ! grep -q "^BENCH PASS" "$out/$name.log" || grep -q "BENCH FAIL" "$out/$name.log"; then
    grep -m 5 "ERROR\|BENCH FAIL" "$out/$name.log"
    fail "the $name run does not pass on the netlists"
  fi
done
workload_from=$(figure workload window_start_ns)
workload_to=$(figure workload window_end_ns)
idle_from=$(figure idle idle_start_ns)
idle_to=$(figure idle idle_end_ns)
run_bench workload_trace ${workload_args//,/ } "+trace_from_ns=$workload_from" "+trace_to_ns=$workload_to" \
  "+trace_file=$out/workload.vcd"
run_bench idle_trace ${idle_args//,/ } "+trace_from_ns=$idle_from" "+trace_to_ns=$idle_to" "+trace_file=$out/idle.vcd"
for name in workload idle; do
  [[ -s $out/$name.vcd ]] || fail "the $name run wrote no activity"
done

# standard-cell power of each window at the typical corner
for name in workload idle; do
  if ! WINDOW=$name ACTIVITY=$out/$name.vcd SLICE_NETLIST=$slice ENGINE_NETLIST=$engine SLICE_SPEF=$slice_spef \
    ENGINE_SPEF=$engine_spef timeout "$limit" sta -no_init -no_splash -threads 4 -exit scripts/idle_ratio/power.tcl \
    > "$out/power_$name.log" 2>&1; then
    tail -5 "$out/power_$name.log"
    fail "OpenSTA does not report the $name power"
  fi
  grep -q "^POWER $name$" "$out/power_$name.log" || { tail -5 "$out/power_$name.log"; fail "no $name power in the report"; }
done

awk -v max_ratio="$max_ratio_pct" -v min_annotated="$min_annotated_pct" -v parasitics="${slice_spef:-none}" \
  -v workload_window="$workload_from to $workload_to" -v idle_window="$idle_from to $idle_to" '
  FNR == 1 { section = "" }
  $1 == "ANNOTATION" || $1 == "POWER" { section = $1; window = $2; next }
  section == "ANNOTATION" && NF == 2 && $2 ~ /^[0-9]+$/ {
    pins[window] += $2
    if ($1 == "vcd") annotated[window] += $2
  }
  section == "POWER" && $1 == "Total" { total[window] = $5 }
  section == "POWER" && ($1 == "Macro" || $1 == "Pad") { left_out[window] += $5 }
  END {
    bad = 0
    for (window in pins) share[window] = 100 * annotated[window] / pins[window]
    for (i = 1; i <= 2; i++) {
      window = i == 1 ? "workload" : "idle"
      if (!(window in total) || !(window in pins)) { print "no " window " power or annotation in the report"; exit 1 }
      cells[window] = total[window] - left_out[window]
      printf "%-8s %s ns: standard cells %.4f mW (macros %.4f mW left out), %d of %d pins annotated (%.1f%%)\n", \
        window, window == "idle" ? idle_window : workload_window, 1e3 * cells[window], 1e3 * left_out[window], \
        annotated[window], pins[window], share[window]
      if (share[window] < min_annotated) { print window ": annotation under " min_annotated "%"; bad = 1 }
    }
    ratio = 100 * cells["idle"] / cells["workload"]
    printf "parasitics: %s\n", parasitics
    printf "idle ratio %.2f%%, limit %d%%\n", ratio, max_ratio
    if (ratio > max_ratio) bad = 1
    exit bad
  }' "$out/power_workload.log" "$out/power_idle.log" | tee "$out/ratio.txt"
[[ ${PIPESTATUS[0]} -eq 0 ]] || fail "idle ratio over the limit or too few pins annotated (see $out/ratio.txt)"
echo "IDLE RATIO PASS"
