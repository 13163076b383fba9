# Detailed routing of the third repair round's touched nets, antenna repair and fill, in a
# session of its own as the earlier rounds' (flow/eco2_route.tcl)
source [file dirname [info script]]/load.tcl
open_stage eco3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set iterations $::env(DETAIL_ROUTE_ITERATIONS)
set report $project_root/build/eco3_route
file mkdir $report
detailed_route -output_drc $report/drc.rpt -verbose 1 -or_seed 1 -droute_end_iter $iterations
set antenna_nets [check_antennas -report_file $report/antenna_before.rpt]
puts "Antenna violations after the third round's routing: $antenna_nets nets"
if {$::env(DETAIL_ROUTE_ANTENNA_REPAIR) && $antenna_nets > 0} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $report/drc.rpt -verbose 1 -or_seed 1 -droute_end_iter $iterations
  check_antennas -report_file $report/antenna.rpt
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement
save_stage eco3_route
