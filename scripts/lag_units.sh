#!/usr/bin/env bash
# Lag-unit counts
# Usage: scripts/lag_units.sh [--out DIR] COUNT..., from the repository root
set -u -o pipefail

output=build/lag_units
counts=()
while (( $# )); do
  case $1 in
    --out) output=$2; shift 2 ;;
    9|18|27) counts+=("$1"); shift ;;
    *) echo "usage: $0 [--out DIR] COUNT... (9, 18 or 27)"; exit 2 ;;
  esac
done
(( ${#counts[@]} )) || counts=(18 27)
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
threads=4

mkdir -p "$output"

status=0
for count in "${counts[@]}"; do
  # Build the bench with the count as the top parameter
  echo "lag_units: building the bench at LAG_UNITS $count in $output/obj_$count"
  if ! verilator --binary --timing -Wno-fatal --top-module lag_units_tb -GLAG_UNITS=$count \
      -Mdir "$output/obj_$count" -j $threads +define+FUNCTIONAL \
      rtl/*.sv tests/lag_units/lag_units_tb.sv \
      "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
      "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
      "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      tests/models/kit_cells.v > "$output/build_$count.log" 2>&1; then
    echo "lag_units: Verilator build at $count failed, see $output/build_$count.log"
    status=1
    continue
  fi

  # Run the 81 pairs and keep the verdict
  echo "lag_units: running 81 pairs at LAG_UNITS $count"
  "$output/obj_$count/Vlag_units_tb" 2>&1 | tee "$output/run_$count.log" | grep --line-buffered -E 'lag_units:|CHECK FAIL|PASS|FAIL'
  if ! grep -q "^LAG_UNITS $count PASS" "$output/run_$count.log"; then
    status=1
  fi
done

if (( status )); then
  echo "LAG UNITS FAIL"
  exit 1
fi
echo "LAG UNITS PASS"
