#!/usr/bin/env bash
# Usage: scripts/scan_flush/cell_models.sh OUT.v NETLIST...
set -euo pipefail

out=$1
shift
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

libraries=()
for flavor in L R SL; do
  for group in SEQ AO INVBUF OA SIMPLE; do
    for file in "$lib_dir"/asap7sc7p5t_${group}_${flavor}VT_TT_nldm_*.lib*; do
      [[ $file == *_250407* ]] && continue
      libraries+=("$file")
    done
  done
done

# the clock gates have no function in Liberty, so yosys skips them and the hand-written model stands in
commands=""
for file in "${libraries[@]}"; do
  commands+="read_liberty -ignore_miss_func $file; "
done
yosys -q -l "$out.log" -p "${commands}write_verilog -noattr $out.cells" > /dev/null

{
  cat "$out.cells"
  for flavor in L R SL; do
    for size in 1 2 2p67DC 3 4DC 4 5 5p33DC 6p67DC 8DC; do
      cat <<CELL
module ICGx${size}_ASAP7_75t_${flavor} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
CELL
    done
  done
  for master in $(sed -n 's/^ *\([A-Za-z0-9_]*\) [^ ]* ();$/\1/p' "$@" | sort -u); do
    echo "module $master; endmodule"
  done
} > "$out"
rm "$out.cells"
