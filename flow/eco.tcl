# Timing and electrical ECO on the routed database
# The repair reads sign-off's extraction of the routed database. Every signal wire is then taken
# out, and the block is routed again globally here and in detail in the next stage
# (flow/round_route.tcl).
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/round.tcl
source [file dirname [info script]]/diodes.tcl
source [file dirname [info script]]/trunk.tcl
open_round detail_route eco

# Take out every signal wire but the trunk's, and the guides of those nets
# The trunk keeps the wires of the routing stage, which routed it first (flow/trunk.tcl); the repair
# moves no trunk cell. Routing the trunk again here stopped the detailed router's access-point
# writer on the routed block (run B). The routing stage's guides of the other nets would no longer
# reach the pins that the repair moves.
# Routed wires that stay are blockages to the global router, which then sent the changed nets
# round them: on run J1's database the ECO's global routing of 8,925 changed nets overflowed by
# 8,045 and the router's first iteration left 66,321 markers.
set trunk [trunk_nets]
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $trunk $net] >= 0} {
    if {[$net getWire] eq "NULL"} {
      error "trunk net [$net getName] has no wire on the routed block"
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  $net clearGuides
}
puts "Took out the wires and guides of $destroyed nets, and kept the [llength $trunk] trunk nets' wires"

# Read the sign-off parasitics
# Never run extract_parasitics before routing here: it rewrites every stored wire without the
# router's patches, and its result does not reach the timer. The placement estimate gives the
# repairer a model for the nets that it changes, and the SPEF then replaces it on every routed net.
read_input_parasitics eco_input
puts "Before the ECO:"
report_corners

# Remember every cell's master, place and status (flow/round.tcl)
record_design

# Strengthen the clock buffers whose register clock pins see a slow edge
# The tree builder sizes its leaf and balance buffers on placement estimates. On run C2's routed
# database 18 clock pins were over sign-off's 150 ps at the typical corner (worst 289 ps), on four
# nets: two strip-reader leaves of sg13g2_buf_8 with 0.22 pF of wire to sinks up to 250 um away,
# and two balance nets of sg13g2_buf_4 with sinks 100 um apart. Those pins read 0.27 to 0.37 ns at
# the slow corner, and the fastest pin over the limit at the typical corner read 0.27 ns there, so
# every buffer that drives a clock pin slower than 0.15 ns there is one size up. The timing
# repair below sees the new latencies.
proc strengthen_clock_drivers {limit} {
  set next {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set sized {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $sized $name]} continue
    set master [get_property $cell ref_name]
    if {![dict exists $next $master]} {
      puts [format "Clock pin %s at %.3f ns is driven by %s (%s), which is not sized" [get_full_name $pin] $slew $name $master]
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */[dict get $next $master]] 0]
    dict set sized $name $master
    puts [format "Clock pin %s at %.3f ns: %s from %s to %s" [get_full_name $pin] $slew $name $master [dict get $next $master]]
  }
  puts "Sized up [dict size $sized] clock drivers"
}
strengthen_clock_drivers 0.15
# A cell swapped outside the repairer leaves the estimator's state stale, so the parasitics are
# read again.
read_input_parasitics eco_input

# Repair slew, capacitance and fanout, then setup (flow/round.tcl), and hold in both modes
# (flow/repair.tcl)
# The stages before the routing repair slew to 0.6 ns everywhere, which here found 1,390 nets
# over and added 1,041 buffers, and with the ECO's 1,422 new cells and 1,228 larger ones the
# global route's overflow rose from 389 to 598 (run K3).
repair_electrical_and_setup
remove_buffer_chains
repair_hold_both_modes
puts "After the timing repair:"
report_corners

# Antenna diodes for the SRAM pins' new nets (flow/diodes.tcl), then legalize only what repair
# added or resized (flow/round.tcl)
protect_sram_pins eco_diode
legalize_changed

# Route the block globally around the trunk's wires, as the routing stage does
# Started from the stored guides, the global router routed only the changed nets and counted no
# other net's demand (run K1: 4,104 nets rerouted at 6% usage, where the whole block's route
# stands at 51%), and the detailed router's first iteration then left 61,219 markers, against
# 44,555 on the global route that the block's routing stage starts from.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $project_root/build/eco/congestion.rpt
save_stage eco
