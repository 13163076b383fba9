# Detailed routing of a repair round, antenna repair and fill
# Each round (flow/eco.tcl, flow/eco2.tcl, flow/eco3.tcl) ends with its global route; the
# detailed routing runs in a session of its own: in the session of a global route that
# overflowed, the antenna repair saves the guides of the nets that it changes as congested, and
# the second routing then stops on them (DRT-0352, runs K3 and K4). After the first round every
# net is routed again; after the second and third the router keeps every net that still has its
# wires through its first iterations and routes the others in their guides.
# ROUND names the round's stage (eco, eco2 or eco3), whose database this opens, and
# ANTENNA_ITERATIONS the antenna repair's iterations.
source [file dirname [info script]]/load.tcl
set round $::env(ROUND)
open_stage $round
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The router stops after its sixteenth iteration; the reroute stages take out and route again the
# nets of the markers that remain. In run AN2 the first round's routing held 54 markers from
# iteration 13 through 16, and in run AN1's routing stage the iterations after the sixteenth ran
# on one thread, about 43 min each, and ended with more markers (105) than after it (46).
set iterations 16
set report $project_root/build/${round}_route
file mkdir $report
detailed_route -output_drc $report/drc.rpt -verbose 1 -or_seed 1 -droute_end_iter $iterations
set antenna_nets [check_antennas -report_file $report/antenna_before.rpt]
puts "Antenna violations after the routing of round $round: $antenna_nets nets"
if {$::env(DETAIL_ROUTE_ANTENNA_REPAIR) && $antenna_nets > 0} {
  repair_antennas sg13g2_antennanp -iterations $::env(ANTENNA_ITERATIONS)
  detailed_route -output_drc $report/drc.rpt -verbose 1 -or_seed 1 -droute_end_iter $iterations
  check_antennas -report_file $report/antenna.rpt
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement
save_stage ${round}_route
