# Detailed routing, antenna repair and fill
source [file dirname [info script]]/load.tcl
open_stage global_route
set block [ord::get_db_block]

# Route
# This stage's wires serve only the first repair round's extraction, since that round takes out
# every signal wire (flow/eco.tcl). So the router stops after iteration 16 and the antenna repair
# is left to the rounds. Run AN1's routing stage held 46 markers after iteration 16; iterations 17
# to 20 ran on one thread, about 43 min each, and ended with 105, and its antenna repair and
# second routing pass took over an hour more.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set iterations 16
set antenna_repair 0
detailed_route -output_drc $project_root/build/detail_route/drc.rpt -verbose 1 -or_seed 1 -droute_end_iter $iterations

# Repair the antennas left by detailed routing and route the repaired nets again
# The diodes need free sites, so fill comes after the repair. The repair is off (see above); the
# router's antenna report is written either way.
set antenna_nets [check_antennas -report_file $project_root/build/detail_route/antenna_before.rpt]
puts "Antenna violations after routing: $antenna_nets nets"
if {$antenna_repair && $antenna_nets > 0} {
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
