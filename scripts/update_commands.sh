#!/usr/bin/env bash
# Commands at the end of an update
# Usage: scripts/update_commands.sh [--out DIR], from the repository root
set -u -o pipefail

output=build/update_commands
while (( $# )); do
  case $1 in
    --out) output=$2; shift 2 ;;
    *) echo "usage: $0 [--out DIR]"; exit 2 ;;
  esac
done
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
threads=4

fail() {
  echo "update_commands: $*"
  echo "UPDATE COMMANDS FAIL"
  exit 1
}

mkdir -p "$output"

# Build the testbench
echo "update_commands: building the testbench with Verilator in $output"
verilator --binary --timing -Wno-fatal --top-module bpt_tb -Mdir "$output/obj" -j $threads +define+FUNCTIONAL \
  rtl/*.sv tb/bpt_tb.sv \
  "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/models/kit_cells.v > "$output/build.log" 2>&1 || fail "Verilator build failed, see $output/build.log"

# Run three updates of 240 pairs, about 50 ms of core time
echo "update_commands: running +test=update_commands"
"$output/obj/Vbpt_tb" +test=update_commands +period_ns=7.299 2>&1 | tee "$output/run.log" \
  | grep --line-buffered -E 'update_commands:|BENCH|CHECK FAIL|Error'
grep -q '^BENCH PASS' "$output/run.log" || fail "see $output/run.log"
echo "UPDATE COMMANDS PASS"
