#!/usr/bin/env bash
# Usage: scripts/scan_flush.sh LEVEL NETLIST CHAINS_TSV [ENGINE_NETLIST ENGINE_CHAINS_TSV]
# LEVEL is denc_engine or denc_slice; the slice needs the engine's netlist and chain description too.
# SCAN_FLUSH_DIR sets the work folder, SCAN_FLUSH_TIMEOUT the simulation's limit in seconds.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

level=${1:-}
netlist=${2:-}
chains=${3:-}
engine_netlist=${4:-}
engine_chains=${5:-}
out=${SCAN_FLUSH_DIR:-build/own_sim/scan_flush/$level}
limit=${SCAN_FLUSH_TIMEOUT:-1800}

# inputs
case $level in
  denc_engine) define="" ;;
  denc_slice) define="-DSLICE" ;;
  *) fail "level '$level' is neither denc_engine nor denc_slice" ;;
esac
for file in "$netlist" "$chains"; do
  [[ -n $file && -s $file ]] || fail "missing input '$file'"
done
netlists=("$netlist")
if [[ $level == denc_slice ]]; then
  for file in "$engine_netlist" "$engine_chains"; do
    [[ -n $file && -s $file ]] || fail "the slice needs the engine's netlist and chain description, '$file' is missing"
  done
  grep -q "^ *denc_engine " "$netlist" || fail "$netlist instantiates no denc_engine"
  grep -q "^module denc_engine\b" "$engine_netlist" || fail "$engine_netlist holds no module denc_engine"
  netlists+=("$engine_netlist")
fi
grep -q "^module $level\b" "$netlist" || fail "$netlist holds no module $level"
head -1 "$chains" | grep -q $'^chain\tscan_in\tscan_out\tsegments\tflops\tlockup_latches$' ||
  fail "$chains does not start with the chain description's header"
mkdir -p "$out"
rm -f "$out"/flush.log "$out"/compile.log "$out"/flush.vvp

# chain description against the engine's own and the netlist
awk -F'\t' -v engine_file="$engine_chains" -v level="$level" '
  BEGIN {
    if (level == "denc_slice") {
      while ((getline line < engine_file) > 0) {
        split(line, field, "\t")
        if (field[1] ~ /^[0-9]+$/) engine_length[field[1]] = field[5]
      }
    }
  }
  NR == 1 { next }
  {
    if ($1 != NR - 2) { print "chain " NR - 2 " missing, line " NR " holds chain " $1; bad = 1 }
    total = 0
    count = split($4, segment, " ")
    for (i = 1; i <= count; i++) {
      split(segment[i], part, ":")
      total += part[2]
      if (level == "denc_slice" && part[1] ~ /^u_engine/ && part[2] != engine_length[$1]) {
        print "chain " $1 ": " part[1] " has " part[2] " flops here, " engine_length[$1] " in the engine description"
        bad = 1
      }
    }
    if (total != $5) { print "chain " $1 ": segments add up to " total ", not " $5; bad = 1 }
    latches = split($6, latch, " ")
    if (latches != count - 1) { print "chain " $1 ": " latches " lockup latches for " count " segments"; bad = 1 }
  }
  END {
    if (NR - 1 != 24) { print NR - 1 " chains described, 24 expected"; bad = 1 }
    exit bad
  }' "$chains" > "$out/description.log" || { cat "$out/description.log"; fail "chain description $chains"; }

for latch in $(cut -f6 "$chains" | tail -n +2 | tr ' ' '\n' | sed -n 's/@.*//p'); do
  grep -q "^ *DLL[A-Za-z0-9_]* \\\\\?$latch " "$netlist" || fail "lockup latch $latch is not a DLL cell in $netlist"
done

# cell models
scripts/scan_flush/cell_models.sh "$out/cells.v" "${netlists[@]}" || fail "cell models from Liberty"

# compile
if ! iverilog -g2012 $define -s scan_flush_tb -o "$out/flush.vvp" tb/scan_flush_tb.sv "$out/cells.v" \
  "${netlists[@]}" rtl/models/*.sv > "$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  fail "Icarus does not compile $level"
fi

# flush
longest=$(tail -n +2 "$chains" | cut -f5 | sort -n | tail -1)
cycles=$((longest + 128))
echo "flushing $level ($netlist): $cycles shift cycles, longest chain $longest flops"
timeout "$limit" vvp -n "$out/flush.vvp" "+cycles=$cycles" > "$out/flush.log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "simulation timed out after $limit s"
[[ $status -ne 0 ]] && { tail -20 "$out/flush.log"; fail "simulation ended with status $status"; }
grep -q "^FLUSH DONE" "$out/flush.log" || { tail -20 "$out/flush.log"; fail "simulation did not finish the flush"; }

# lengths and polarity against the description
# every SDFHx1 passes its scan input on inverted at QN and the DLLx1 lockups pass it on as it is, so a chain
# of an odd number of flops returns the pattern inverted
awk -F'\t' '
  FNR == NR {
    if (FNR > 1) { flops[$1] = $5; segments[$1] = $4; latches[$1] = $6 == "" ? 0 : split($6, list, " ") }
    next
  }
  /^CHAIN / {
    split($0, word, " ")
    chain = word[2]
    seen[chain] = 1
    expected = flops[chain] % 2 ? "inverted" : "direct"
    if (word[4] == "none") {
      printf "chain %2d: no length found (%s unknown cycles at scan_out, last bits %s), described %d (%s)  FAIL\n", \
        chain, word[6], word[8], flops[chain], segments[chain]
      bad = 1
      next
    }
    verdict = (word[4] == flops[chain] && word[6] == expected) ? "ok" : "FAIL"
    if (verdict != "ok") bad = 1
    printf "chain %2d: %4d found, %4d described (%s), %d lockup latches, %s polarity, %s expected  %s\n", \
      chain, word[4], flops[chain], segments[chain], latches[chain], word[6], expected, verdict
  }
  END {
    for (chain in flops) if (!(chain in seen)) { print "chain " chain ": not reported by the simulation"; bad = 1 }
    exit bad
  }' "$chains" "$out/flush.log" | tee "$out/chains.txt"
[[ ${PIPESTATUS[0]} -eq 0 ]] || fail "$level: chain lengths or polarity differ from $chains"
echo "SCAN FLUSH PASS: $level, 24 chains of $(tail -n +2 "$chains" | cut -f5 | sort -n | head -1) to $longest flops"
