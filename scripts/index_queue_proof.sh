#!/usr/bin/env bash
# Proves that slice mutant 8 (bit 2 of 'queue_count - 1' in eng_index's write_slot stuck at 0) cannot change
# eng_index's outputs, and that the same harness finds the control mutation (bit 0 stuck at 0).
# Usage: scripts/index_queue_proof.sh [WORK_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${1:-$root/build/own_formal/index_queue}")
command -v sby > /dev/null || { echo "INDEX QUEUE PROOF FAIL: sby not found"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

line='  assign write_slot = pop ? queue_count - 3'"'"'d1 : queue_count;'
grep -qxF "$line" "$root/rtl/engine/eng_index.sv" || { echo "INDEX QUEUE PROOF FAIL: write_slot line not found"; exit 1; }

# the mutated module and the control, both renamed for the miter
mutate() {
  local name=$1 slot=$2
  sed -e 's/^module eng_index (/module eng_index_mutant (/' \
    -e "s/^  assign write_slot = pop ? queue_count - 3'd1 : queue_count;\$/  logic [2:0] slot_less;\n  assign slot_less = queue_count - 3'd1;\n  assign write_slot = pop ? $slot : queue_count;/" \
    "$root/rtl/engine/eng_index.sv" > "$out/$name.sv"
  grep -q "slot_less" "$out/$name.sv" || { echo "INDEX QUEUE PROOF FAIL: $name not written"; exit 1; }
}
mutate mutant "{1'b0, slot_less[1:0]}"
mutate control "{slot_less[2:1], 1'b0}"

job() {
  local name=$1
  cat > "$out/$name.sby" <<JOB
[options]
mode prove

[engines]
abc pdr

[script]
read_slang eng_expand.sv eng_fingerprint.sv eng_index.sv $name.sv index_miter.sv --top index_miter
prep -top index_miter
memory_map
opt_clean
setundef -zero -init
async2sync

[files]
$root/rtl/engine/eng_expand.sv
$root/rtl/engine/eng_fingerprint.sv
$root/rtl/engine/eng_index.sv
$out/$name.sv
$root/tests/formal/index_miter.sv
JOB
  (cd "$out" && timeout 1800 sby -f "$name.sby" > "$name.log" 2>&1)
  grep -o "DONE ([A-Z]*" "$out/$name.log" | tail -1 | cut -d'(' -f2
}

mutant=$(job mutant)
control=$(job control)
echo "mutant: ${mutant:-no result}, control: ${control:-no result}"
if [[ $mutant == PASS && $control == FAIL ]]; then
  echo "INDEX QUEUE PROOF PASS"
  exit 0
fi
echo "INDEX QUEUE PROOF FAIL"
exit 1
