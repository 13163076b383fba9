# Chautauqua-BPT build

SHELL := /bin/bash
PROJECT_ROOT := $(CURDIR)
include flow/settings.mk
export

RTL_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
OPENROAD  := openroad -no_init -exit -threads $(NUM_CORES)
ORFS      := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
             WORK_HOME=$(PROJECT_ROOT)/build/synth NUM_CORES=$(NUM_CORES)

SDC_FILES  := constraints/bpt_func.sdc constraints/bpt_scan_shift.sdc
FLOW_TCL   := flow/settings.mk flow/load.tcl
SYNTH_V    := build/synth/bpt.v
FLOORPLAN  := build/floorplan/bpt.odb
SCAN       := build/scan/bpt.odb
GRID       := build/grid/bpt.odb
GLOBAL     := build/global_place/bpt.odb
PLACED     := build/place/bpt.odb
STITCHED   := build/stitch/bpt.odb
CTS        := build/cts/bpt.odb
GLOBAL_ROUTE := build/global_route/bpt.odb
DETAIL_ROUTE := build/detail_route/bpt.odb
ECO        := build/eco/bpt.odb
ECO_ROUTE  := build/eco_route/bpt.odb
ECO2       := build/eco2/bpt.odb
ECO2_ROUTE := build/eco2_route/bpt.odb
ECO3       := build/eco3/bpt.odb
ECO3_ROUTE := build/eco3_route/bpt.odb
REROUTE1       := build/reroute1/bpt.odb
REROUTE1_ROUTE := build/reroute1_route/bpt.odb
REROUTE2       := build/reroute2/bpt.odb
REROUTE2_ROUTE := build/reroute2_route/bpt.odb
REROUTE       := build/reroute/bpt.odb
REROUTE_ROUTE := build/reroute_route/bpt.odb
ANTENNA_ECO       := build/antenna_eco/bpt.odb
ANTENNA_ECO_ROUTE := build/antenna_eco_route/bpt.odb
FINAL      := build/final/bpt.odb
GDS        := build/final/bpt.gds

.PHONY: all synth floorplan scan grid global_place place stitch cts global_route detail_route eco_input eco eco_route reroute1 reroute1_route eco2_input eco2 eco2_route reroute2 reroute2_route eco3_input eco3 eco3_route reroute reroute_route antenna_eco antenna_eco_route final gds check xcheck scan-sim gated-share throughput ir-drop clock-budget routing-overflow supply-vias routing-budget congestion-picture views views-check gatesim virus-activity antenna-strict antenna-strict-test signoff ci check_floorplan stitch outline clean layout-picture model-test vectors bench early picture lag-units update-commands reset-bound reset-bound-placed

all: place

# Synthesis through ORFS
synth:
	flow/stage.sh synth $(SYNTH_V) "$(RTL_FILES) flow/config.mk constraints/bpt_func.sdc" \
	  flow/synth.sh

# Own stages in OpenROAD
floorplan: synth
	flow/stage.sh floorplan $(FLOORPLAN) "$(SYNTH_V) $(SDC_FILES) $(FLOW_TCL) flow/floorplan.tcl" \
	  $(OPENROAD) flow/floorplan.tcl

scan: floorplan
	flow/stage.sh scan $(SCAN) "$(FLOORPLAN) $(FLOW_TCL) flow/scan_replace.tcl" \
	  $(OPENROAD) flow/scan_replace.tcl

grid: scan
	flow/stage.sh grid $(GRID) "$(SCAN) $(FLOW_TCL) flow/grid.tcl" \
	  $(OPENROAD) flow/grid.tcl

global_place: grid
	flow/stage.sh global_place $(GLOBAL) "$(GRID) $(SDC_FILES) $(FLOW_TCL) flow/channels.tcl flow/regions.tcl flow/trees.tcl flow/global_place.tcl" \
	  $(OPENROAD) flow/global_place.tcl

place: global_place
	flow/stage.sh place $(PLACED) "$(GLOBAL) $(FLOW_TCL) flow/repair.tcl flow/detail_place.tcl" \
	  $(OPENROAD) flow/detail_place.tcl

# Scan chains by location
stitch: place
	flow/stage.sh stitch $(STITCHED) "$(PLACED) $(FLOW_TCL) flow/stitch.tcl" \
	  $(OPENROAD) flow/stitch.tcl

# Clock trees with setup and hold repair
cts: stitch
	flow/stage.sh cts $(CTS) "$(STITCHED) $(SDC_FILES) $(FLOW_TCL) flow/repair.tcl flow/regions.tcl flow/trees.tcl flow/cts.tcl" \
	  $(OPENROAD) flow/cts.tcl

# Routing
global_route: cts
	flow/stage.sh global_route $(GLOBAL_ROUTE) "$(CTS) $(SDC_FILES) $(FLOW_TCL) flow/trunk.tcl flow/diodes.tcl flow/global_route.tcl" \
	  $(OPENROAD) flow/global_route.tcl

detail_route: global_route
	flow/stage.sh detail_route $(DETAIL_ROUTE) "$(GLOBAL_ROUTE) $(FLOW_TCL) flow/detail_route.tcl" \
	  $(OPENROAD) flow/detail_route.tcl

# Sign-off's extraction of the routed database for the ECO
ECO_PARASITICS := build/eco_input/signoff/parasitics
eco_input: detail_route
	flow/stage.sh eco_input $(ECO_PARASITICS)/slow_1p08V_125C.spef "$(DETAIL_ROUTE) signoff/bpt.toml signoff/bpt.limits.toml" \
	  signoff run signoff/bpt.toml --only parasitics -D stage=detail_route --out build/eco_input/signoff

# Timing and electrical ECO on the routed database, in the chain to the GDS
# The repair reads sign-off's extraction; every signal wire is then taken out and the block is
# routed again globally (flow/eco.tcl).
eco: eco_input
	flow/stage.sh eco $(ECO) "$(DETAIL_ROUTE) $(ECO_PARASITICS)/slow_1p08V_125C.spef $(ECO_PARASITICS)/fast_1p32V_m40C.spef $(SDC_FILES) $(FLOW_TCL) flow/repair.tcl flow/round.tcl flow/diodes.tcl flow/trunk.tcl flow/eco.tcl" \
	  $(OPENROAD) flow/eco.tcl

# Detailed routing of the ECO, in an OpenROAD session of its own (flow/round_route.tcl)
eco_route: eco
	flow/stage.sh eco_route $(ECO_ROUTE) "$(ECO) $(FLOW_TCL) flow/round_route.tcl" \
	  env ROUND=eco ANTENNA_ITERATIONS=3 $(OPENROAD) flow/round_route.tcl

# Second round of the routing repair on the first round's routed wires
# It reads sign-off's extraction of the first round's routed database, repairs on it, and takes
# out and routes again only the wires of the nets that it touched (flow/eco2.tcl); their
# detailed routing is a session of its own (flow/round_route.tcl).
# The nets of the first round's router markers, taken out and routed again around the wires that
# stay (flow/reroute.tcl), so that the second round reads and routes a block without shorts
reroute1: eco_route
	flow/stage.sh reroute1 $(REROUTE1) "$(ECO_ROUTE) build/eco_route/drc.rpt $(FLOW_TCL) flow/round.tcl flow/reroute.tcl" \
	  env REROUTE_INPUT=eco_route REROUTE_STAGE=reroute1 $(OPENROAD) flow/reroute.tcl

reroute1_route: reroute1
	flow/stage.sh reroute1_route $(REROUTE1_ROUTE) "$(REROUTE1) $(FLOW_TCL) flow/round_route.tcl" \
	  env ROUND=reroute1 ANTENNA_ITERATIONS=1 $(OPENROAD) flow/round_route.tcl

ECO2_PARASITICS := build/eco2_input/signoff/parasitics
eco2_input: reroute1_route
	flow/stage.sh eco2_input $(ECO2_PARASITICS)/slow_1p08V_125C.spef "$(REROUTE1_ROUTE) signoff/bpt.toml signoff/bpt.limits.toml" \
	  signoff run signoff/bpt.toml --only parasitics -D stage=reroute1_route --out build/eco2_input/signoff

eco2: eco2_input
	flow/stage.sh eco2 $(ECO2) "$(REROUTE1_ROUTE) $(ECO2_PARASITICS)/slow_1p08V_125C.spef $(ECO2_PARASITICS)/fast_1p32V_m40C.spef $(SDC_FILES) $(FLOW_TCL) flow/repair.tcl flow/round.tcl flow/diodes.tcl flow/eco2.tcl" \
	  $(OPENROAD) flow/eco2.tcl

eco2_route: eco2
	flow/stage.sh eco2_route $(ECO2_ROUTE) "$(ECO2) $(FLOW_TCL) flow/round_route.tcl" \
	  env ROUND=eco2 ANTENNA_ITERATIONS=1 $(OPENROAD) flow/round_route.tcl

# The nets of the second round's router markers, taken out and routed again around the wires that
# stay (flow/reroute.tcl), so that the third round reads and routes a block without shorts
reroute2: eco2_route
	flow/stage.sh reroute2 $(REROUTE2) "$(ECO2_ROUTE) build/eco2_route/drc.rpt $(FLOW_TCL) flow/round.tcl flow/reroute.tcl" \
	  env REROUTE_INPUT=eco2_route REROUTE_STAGE=reroute2 $(OPENROAD) flow/reroute.tcl

reroute2_route: reroute2
	flow/stage.sh reroute2_route $(REROUTE2_ROUTE) "$(REROUTE2) $(FLOW_TCL) flow/round_route.tcl" \
	  env ROUND=reroute2 ANTENNA_ITERATIONS=1 $(OPENROAD) flow/round_route.tcl

# Third round on the second round's routed block, after its markers' nets are routed again:
# sign-off's extraction of that block, the repair that takes the worst paths' gates off their
# detours and repairs on the extraction (flow/eco3.tcl), and the detailed routing of the nets that
# it touched (flow/round_route.tcl)
ECO3_PARASITICS := build/eco3_input/signoff/parasitics
eco3_input: reroute2_route
	flow/stage.sh eco3_input $(ECO3_PARASITICS)/slow_1p08V_125C.spef "$(REROUTE2_ROUTE) signoff/bpt.toml signoff/bpt.limits.toml" \
	  signoff run signoff/bpt.toml --only parasitics -D stage=reroute2_route --out build/eco3_input/signoff

eco3: eco3_input
	flow/stage.sh eco3 $(ECO3) "$(REROUTE2_ROUTE) $(ECO3_PARASITICS)/slow_1p08V_125C.spef $(ECO3_PARASITICS)/fast_1p32V_m40C.spef $(SDC_FILES) $(FLOW_TCL) flow/repair.tcl flow/round.tcl flow/diodes.tcl flow/eco3.tcl" \
	  $(OPENROAD) flow/eco3.tcl

eco3_route: eco3
	flow/stage.sh eco3_route $(ECO3_ROUTE) "$(ECO3) $(FLOW_TCL) flow/round_route.tcl" \
	  env ROUND=eco3 ANTENNA_ITERATIONS=1 $(OPENROAD) flow/round_route.tcl

# The nets of the third round's router markers, taken out and routed again around the wires that
# stay (flow/reroute.tcl), and their detailed routing (flow/round_route.tcl)
reroute: eco3_route
	flow/stage.sh reroute $(REROUTE) "$(ECO3_ROUTE) build/eco3_route/drc.rpt $(FLOW_TCL) flow/round.tcl flow/reroute.tcl" \
	  env REROUTE_INPUT=eco3_route REROUTE_STAGE=reroute $(OPENROAD) flow/reroute.tcl

reroute_route: reroute
	flow/stage.sh reroute_route $(REROUTE_ROUTE) "$(REROUTE) $(FLOW_TCL) flow/round_route.tcl" \
	  env ROUND=reroute ANTENNA_ITERATIONS=1 $(OPENROAD) flow/round_route.tcl

# Antenna repair at the SRAM inputs with the SRAMs' own metal counted: a buffer beside each
# input over the limit (flow/antenna_eco.tcl), and the detailed routing of the nets it changed
antenna_eco: reroute_route
	flow/stage.sh antenna_eco $(ANTENNA_ECO) "$(REROUTE_ROUTE) $(SDC_FILES) $(FLOW_TCL) flow/round.tcl flow/antenna_eco.tcl" \
	  $(OPENROAD) flow/antenna_eco.tcl

antenna_eco_route: antenna_eco
	flow/stage.sh antenna_eco_route $(ANTENNA_ECO_ROUTE) "$(ANTENNA_ECO) $(FLOW_TCL) flow/round_route.tcl" \
	  env ROUND=antenna_eco ANTENNA_ITERATIONS=1 $(OPENROAD) flow/round_route.tcl

# Final database, netlist and GDS
final: antenna_eco_route
	flow/stage.sh final $(FINAL) "$(ANTENNA_ECO_ROUTE) $(SDC_FILES) $(FLOW_TCL) flow/final.tcl" \
	  $(OPENROAD) flow/final.tcl

gds: final
	flow/stage.sh gds $(GDS) "$(FINAL) flow/gds.sh" flow/gds.sh

# Hand-off views of the routed block, one OpenROAD session per corner
# The SPEF of each corner is sign-off's extraction of the final database, beside the flow's
# nominal one that the stand-alone constraints were timed with.
VIEWS_OUTPUT := build/views/bpt_fast_1p32V_m40C.lib
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

views: gds
	flow/stage.sh views $(VIEWS_OUTPUT) "$(FINAL) $(GDS) $(SDC_FILES) $(FLOW_TCL) flow/views.tcl flow/views.sh" \
	  flow/views.sh
	signoff run signoff/bpt.toml --only parasitics --out build/views_extraction
	for corner in $(VIEWS_CORNERS); do cp build/views_extraction/parasitics/$$corner.spef build/views/bpt_$$corner.spef; done

# Read every view back
views-check: views
	$(PYTHON_EXE) scripts/check_views.py

# Checks of the placed design
check: place
	flow/stage.sh check build/check/passed "$(PLACED) $(SDC_FILES) $(FLOW_TCL) flow/check_design.tcl" \
	  bash -c "MODE=func $(OPENROAD) flow/check_design.tcl && MODE=scan_shift $(OPENROAD) flow/check_design.tcl && touch build/check/passed"

# Utilization is defined on the cells after scan, the clock trees and repair, so the check reads
# the clock-tree database, which also holds the stitched chains.
check_floorplan: cts
	openroad -python -exit scripts/check_floorplan.py $(CTS)

# Reference model and the bench's vectors
model-test:
	python3 -m pytest tests/model -q

vectors:
	python3 tests/cases/gen_cases.py

# Sign-off of the sources and of the placed database
bench:
	signoff run signoff/bpt.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Activity of the power-virus window from the final netlist, with each unit's toggle rate
virus-activity: final
	scripts/virus_activity.sh build/final/bpt.v

# The bench's runs on the synthesized and the final netlist, with the kit's SRAM models
# Sign-off's gatesim check runs every test, +test=mbist and +test=resets among them.
gatesim: final
	signoff run signoff/bpt.toml --only gatesim --out build/signoff/gatesim

early: place
	signoff run signoff/bpt.toml --early $(PLACED) --out build/signoff/early

# Own checks
VIRUS_POWER ?= build/signoff/bpt/power/instances.tsv

xcheck: synth
	python3 scripts/xcheck.py rtl netlist

scan-sim: stitch
	scripts/scan_shift.sh

gated-share: synth
	python3 scripts/gated_share.py $(SYNTH_V)

throughput:
	scripts/throughput.sh

# Entries of 81 pairs, one for each offset, at 18 and 27 lag units against the model
lag-units:
	scripts/lag_units.sh 18 27

# Commands that meet the end of an update, two updates at 9 lag units
update-commands:
	scripts/update_commands.sh

IR_ODB ?= $(FINAL)
ir-drop:
	POWER_FILE=$(VIRUS_POWER) ODB=$(IR_ODB) openroad -no_init -exit scripts/ir_drop.tcl

# Overflow left by global routing
# The chain goes on to the GDS so that every other check is judged, and this check fails the
# sign-off target while any overflow remains.
# The routing stage's global route and each repair round's global route of its changed nets
routing-overflow: antenna_eco
	status=0; \
	for log in build/global_route/global_route.log build/eco/eco.log build/reroute1/reroute1.log build/eco2/eco2.log build/reroute2/reroute2.log build/eco3/eco3.log build/reroute/reroute.log build/antenna_eco/antenna_eco.log; do \
	  scripts/check_overflow.sh $$log || status=1; \
	done; \
	exit $$status

# Supply via stacks added to the channels of the final database where no wire is in the way,
# for the drop analysis of a hot-spot trial (make ir-drop IR_ODB=build/supply_vias/bpt.odb)
supply-vias: final
	mkdir -p build/supply_vias
	SUPPLY_VIAS_IN=$(FINAL) SUPPLY_VIAS_OUT=build/supply_vias/bpt.odb openroad -python -no_init -exit scripts/supply_vias.py

# Routing budget of the channels and the column, and the congestion picture, from global routing
ROUTING_BUDGET := build/routing_budget

routing-budget: global_route
	mkdir -p $(ROUTING_BUDGET)
	set -o pipefail; OUT=$(ROUTING_BUDGET) openroad -no_init -exit scripts/routing_budget.tcl | tee $(ROUTING_BUDGET)/routing_budget.log

congestion-picture: routing-budget
	$(PYTHON_EXE) scripts/congestion_picture.py $(ROUTING_BUDGET)/congestion_map.tsv doc/congestion.png

# Clock budget on the routed database with sign-off's slow extraction
CLOCK_PARASITICS ?= build/signoff/bpt/parasitics/slow_1p08V_125C.spef

clock-budget:
	ODB=$(FINAL) SPEF=$(CLOCK_PARASITICS) $(OPENROAD) scripts/clock_budget.tcl

# Bound of the fabric reset into the bridge's core side, on the routed block and, in CI, placed
reset-bound:
	ODB=$(FINAL) SPEF=$(CLOCK_PARASITICS) $(OPENROAD) scripts/reset_bound.tcl

reset-bound-placed: place
	ODB=$(PLACED) $(OPENROAD) scripts/reset_bound.tcl

# Full sign-off from a clean checkout to the GDS, then the own checks
# Every check runs, and the target fails if any of them failed.
signoff: gds
	status=0; \
	signoff run signoff/bpt.toml --out build/signoff/bpt || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory gated-share || status=1; \
	$(MAKE) --no-print-directory throughput || status=1; \
	$(MAKE) --no-print-directory ir-drop || status=1; \
	$(MAKE) --no-print-directory clock-budget || status=1; \
	$(MAKE) --no-print-directory reset-bound || status=1; \
	$(MAKE) --no-print-directory routing-overflow || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	$(MAKE) --no-print-directory virus-activity || status=1; \
	$(MAKE) --no-print-directory antenna-strict || status=1; \
	exit $$status

# Antenna check of the GDS with the SRAMs' own metal and gates, where a diode or driver counts only
# from the metal that joins it (scripts/antenna_strict.sh); fails on any net over its limit
antenna-strict: gds
	scripts/antenna_strict.sh $(GDS) bpt build/antenna_strict build/final/bpt.def

# The strict antenna check on three small layouts, which it must fail, fail and pass
antenna-strict-test:
	tests/antenna/run.sh build/antenna_test

# Placement picture for the README
picture: place
	echo 'read_db $(PLACED); write_def build/place/bpt.def' > build/place/write_def.tcl
	openroad -no_init -exit build/place/write_def.tcl
	$(PYTHON_EXE) flow/picture.py build/place/bpt.def doc/placement.png

# Routed layout picture for the README
layout-picture: final
	$(PYTHON_EXE) flow/picture.py build/final/bpt.def doc/layout.png

ci: model-test bench antenna-strict-test lag-units update-commands check check_floorplan early reset-bound-placed


# Outline from the measured cell area
outline: place
	openroad -python -exit flow/outline.py $(PLACED)

clean:
	rm -rf build/synth build/floorplan build/scan build/grid build/global_place build/place build/check
