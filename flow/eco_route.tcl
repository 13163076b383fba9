# Detailed routing of the routing repair, antenna repair and fill
# The routing stage's steps (flow/detail_route.tcl) on the ECO's global route, in a session of
# their own: in the session of a global route that overflowed, the antenna repair saves the
# guides of the nets that it changes as congested, and the second routing then stops on them
# (DRT-0352, runs K3 and K4).
source [file dirname [info script]]/load.tcl
open_stage eco
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set iterations $::env(DETAIL_ROUTE_ITERATIONS)
detailed_route -output_drc $project_root/build/eco_route/drc.rpt -verbose 1 -or_seed 1 -droute_end_iter $iterations
set antenna_nets [check_antennas -report_file $project_root/build/eco_route/antenna_before.rpt]
puts "Antenna violations after the ECO routing: $antenna_nets nets"
if {$::env(DETAIL_ROUTE_ANTENNA_REPAIR) && $antenna_nets > 0} {
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route -output_drc $project_root/build/eco_route/drc.rpt -verbose 1 -or_seed 1 -droute_end_iter $iterations
  check_antennas -report_file $project_root/build/eco_route/antenna.rpt
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement

save_stage eco_route
