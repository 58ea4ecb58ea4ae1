#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

level=denc_slice
func_dir=""
shift_dir=""
out=${IR_MAPS_OUT:-build/own_sta/ir_maps}
# the sign-off solves IR at the typical corner, 0.7 V on ASAP7
supply=0.7
while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift ;;
    --func) func_dir=$2; shift ;;
    --shift) shift_dir=$2; shift ;;
    --supply) supply=$2; shift ;;
    --out) out=$2; shift ;;
    *) echo "usage: $0 [--level NAME] [--func DIR] [--shift DIR] [--supply VOLTS] [--out DIR]"; exit 1 ;;
  esac
  shift
done
func_dir=${func_dir:-build/signoff/$level/ir}
shift_dir=${shift_dir:-build/signoff/${level}_shift/ir}

fail() { echo "ir_maps: FAIL: $*"; exit 1; }

python3 -c "import matplotlib" 2> /dev/null || fail "python3 has no matplotlib (pip install matplotlib)"
limits=signoff/$level.limits.toml
[ -f "$limits" ] || fail "missing $limits"
limit_pct=$(sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' "$limits")
[ -n "$limit_pct" ] || fail "no ir_drop_pct in $limits"
[ -d "$func_dir" ] || fail "missing func folder $func_dir"
[ -d "$shift_dir" ] || fail "missing shift folder $shift_dir"
mkdir -p "$out"

maps=0
for mode in func shift; do
  folder=${mode}_dir
  folder=${!folder}
  found=0
  for file in "$folder"/*.voltage.csv; do
    [ -f "$file" ] || continue
    net=$(basename "$file" .voltage.csv)
    python3 scripts/own/ir_map.py --csv "$file" --png "$out/${level}_${mode}_$net.png" --title "$level $mode $net${IR_MAPS_RUN:+, $IR_MAPS_RUN}" \
      --supply "$supply" --limit-pct "$limit_pct" || fail "cannot map $file"
    found=$((found + 1))
  done
  [ $found -gt 0 ] || fail "no NET.voltage.csv in $folder"
  maps=$((maps + found))
done
echo "ir_maps: $maps maps in $out (limit $limit_pct% of $supply V; the drop itself is judged by the sign-off's ir check)"
