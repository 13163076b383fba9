# Detailed routing of the second repair round's touched nets, antenna repair and fill
# The router keeps every net that still has its wires through its first iterations and routes
# the others in their guides (flow/eco2.tcl); it runs in a session of its own, as the first
# round's does (flow/eco_route.tcl).
source [file dirname [info script]]/load.tcl
open_stage eco2
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set iterations $::env(DETAIL_ROUTE_ITERATIONS)
set report $project_root/build/eco2_route
file mkdir $report
detailed_route -output_drc $report/drc.rpt -verbose 1 -or_seed 1 -droute_end_iter $iterations
set antenna_nets [check_antennas -report_file $report/antenna_before.rpt]
puts "Antenna violations after the second round's routing: $antenna_nets nets"
if {$::env(DETAIL_ROUTE_ANTENNA_REPAIR) && $antenna_nets > 0} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $report/drc.rpt -verbose 1 -or_seed 1 -droute_end_iter $iterations
  check_antennas -report_file $report/antenna.rpt
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement
save_stage eco2_route
