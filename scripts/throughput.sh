#!/usr/bin/env bash
# Full-update throughput
# Usage: scripts/throughput.sh [--out DIR] [--bench FILE] [--spec FILE], from the repository root
set -u -o pipefail

output=build/throughput
bench=tb/bpt_tb.sv
spec=doc/specification.rst
while (( $# )); do
  case $1 in
    --out) output=$2; shift 2 ;;
    --bench) bench=$2; shift 2 ;;
    --spec) spec=$2; shift 2 ;;
    *) echo "usage: $0 [--out DIR] [--bench FILE] [--spec FILE]"; exit 2 ;;
  esac
done
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
pairs=240
threads=4

fail() {
  echo "throughput: $*"
  echo "THROUGHPUT FAIL"
  exit 1
}

# Read the stated pair interval and the lag-unit count
# The specification gives the figure for the count that the design uses, in a sentence such as
# "the steady-state interval between offset-table writes is 9,360 cycles".
spec_pair=$(grep -o 'interval between offset-table writes is [0-9,]* cycles' "$spec" | grep -o '[0-9,]*' | tr -d ,)
[[ -n $spec_pair ]] || fail "no pair interval found in $spec"
lag_units=$(grep -o 'LAG_UNITS`` is [0-9]* in this design' "$spec" | grep -o '[0-9]\+')
[[ -n $lag_units ]] || fail "no lag-unit count found in $spec"
echo "throughput: specification gives $spec_pair cycles a pair at $lag_units lag units"

mkdir -p "$output"

# Build the testbench
echo "throughput: building the testbench with Verilator in $output"
verilator --binary --timing -Wno-fatal --top-module bpt_tb -Mdir "$output/obj" -j $threads +define+FUNCTIONAL \
  rtl/*.sv "$bench" \
  "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/models/kit_cells.v > "$output/build.log" 2>&1 || fail "Verilator build failed, see $output/build.log"

# Run the full update
echo "throughput: running +test=update"
"$output/obj/Vbpt_tb" +test=update +period_ns=7.299 2>&1 | tee "$output/update.log" | grep --line-buffered -E 'update:|FIGURE|BENCH|CHECK FAIL'
grep -qE '^BENCH (PASS|FAIL)' "$output/update.log" || fail "the update run ended without a verdict, see $output/update.log"

# Extract the figures
update_cycles=$(grep -o 'update: ended after [0-9]* core cycles' "$output/update.log" | grep -o '[0-9]\+')
if [[ -z $update_cycles ]]; then
  fail "no 'ended after' line in $output/update.log; first failed check: $(grep -m1 '^CHECK FAIL' "$output/update.log")"
fi
grep '^FIGURE' "$output/update.log"
per_pair=$(( (update_cycles + pairs / 2) / pairs ))
spec_update=$(( spec_pair * pairs ))
echo "throughput: update $update_cycles cycles, $per_pair cycles a pair"
echo "throughput: specification $spec_update cycles an update, $spec_pair a pair"

# Judge the run and the figure
# The count starts when capture is enabled, so it also holds the fill of the first half and the
# drain of the last pair through the estimator. One pair interval is allowed for both.
failed=0
if ! grep -q '^BENCH PASS' "$output/update.log"; then
  echo "throughput: the update run failed $(grep -c '^CHECK FAIL' "$output/update.log") checks, so its figures stand unconfirmed (see $output/update.log)"
  failed=1
fi
allowed=$(( spec_update + spec_pair ))
if (( update_cycles > allowed )); then
  echo "throughput: update takes $update_cycles cycles, above the $allowed of 240 pairs at the stated interval plus one for fill and drain"
  failed=1
else
  echo "throughput: update within the $allowed cycles of 240 pairs at the stated interval plus one for fill and drain"
fi
if (( failed )); then
  echo "THROUGHPUT FAIL"
  exit 1
fi
echo "THROUGHPUT PASS"
