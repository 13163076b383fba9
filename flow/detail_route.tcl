# Detailed routing, antenna repair and fill
source [file dirname [info script]]/load.tcl
open_stage global_route
set block [ord::get_db_block]

# Route
# DETAIL_ROUTE_ITERATIONS caps the router's iterations (flow/settings.mk).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set iterations $::env(DETAIL_ROUTE_ITERATIONS)
detailed_route -output_drc $project_root/build/detail_route/drc.rpt -verbose 1 -or_seed 1 -droute_end_iter $iterations

# Repair the antennas left by detailed routing and route the repaired nets again
# The diodes need free sites, so fill comes after the repair. DETAIL_ROUTE_ANTENNA_REPAIR=0
# leaves the repair out, for a pass that has to end in time.
set antenna_nets [check_antennas -report_file $project_root/build/detail_route/antenna_before.rpt]
puts "Antenna violations after routing: $antenna_nets nets"
if {$::env(DETAIL_ROUTE_ANTENNA_REPAIR) && $antenna_nets > 0} {
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route -output_drc $project_root/build/detail_route/drc.rpt -verbose 1 -or_seed 1 -droute_end_iter $iterations
  check_antennas -report_file $project_root/build/detail_route/antenna.rpt
}

# Fill the rows
# Only plain fill cells are used, since the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement

save_stage detail_route
