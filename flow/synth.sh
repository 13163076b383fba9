#!/bin/bash
# Synthesis through ORFS
set -eo pipefail
orfs="make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PROJECT_ROOT/flow/config.mk WORK_HOME=$PROJECT_ROOT/build/synth NUM_CORES=$NUM_CORES"
results=build/synth/results/ihp-sg13g2/bpt/base

# Start from a clean synthesis, since the stage runner decides when to rerun
$orfs clean_synth
$orfs $PROJECT_ROOT/$results/1_2_yosys.v

# Publish the netlist and the cell report
cp $results/1_2_yosys.v build/synth/bpt.v
cp build/synth/reports/ihp-sg13g2/bpt/base/synth_stat.txt build/synth/bpt_stat.txt
grep -E "Chip area|cells$" build/synth/bpt_stat.txt | head -5
