# Timing and electrical ECO on the routed database
# The repair reads sign-off's extraction of the routed database. Every signal wire is then taken
# out, and the block is routed again globally here and in detail in the next stage
# (flow/eco_route.tcl).
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/repair.tcl
open_stage detail_route
file mkdir $project_root/build/eco
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $project_root/constraints/bpt_func.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Report the worst slack of each corner and the electrical misses
proc report_corners {} {
  foreach corner {slow fast} {
    puts "Corner $corner:"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_tns
  puts "Slew misses: [sta::max_slew_violation_count], capacitance misses: [sta::max_capacitance_violation_count]"
}

# Take out the fillers
remove_fillers

# Take out every signal wire
# Routed wires that stay are blockages to the global router, which then sent the changed nets
# round them: on run J1's database the ECO's global routing of 8,925 changed nets overflowed by
# 8,045 and the router's first iteration left 66,321 markers.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "Took out the wires of $destroyed nets"


# Read the sign-off parasitics
# Never run extract_parasitics before routing here: it rewrites every stored wire without the
# router's patches, and its result does not reach the timer. The placement estimate gives the
# repairer a model for the nets that it changes, and the SPEF then replaces it on every routed net.
proc read_signoff_parasitics {} {
  global project_root
  set parasitics_dir $project_root/build/eco_input/signoff/parasitics
  estimate_parasitics -placement
  read_spef -corner slow $parasitics_dir/slow_1p08V_125C.spef
  read_spef -corner fast $parasitics_dir/fast_1p32V_m40C.spef
}
read_signoff_parasitics
puts "Before the ECO:"
report_corners

# Remember every cell's master, place and status
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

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
read_signoff_parasitics

# Repair slew, capacitance and fanout in both modes
# Mode func holds the scan enable at 0, so its fanout tree has no slew there and was never
# repaired; sign-off times it in scan shift (run J7: 5.20 ns at its worst pin).
# The limits are the kit's, as sign-off reads them (2.5 ns at most cell inputs, 0.595 ns at the
# SRAM pins). The stages before the routing repair to 0.6 ns everywhere, which here found 1,390
# nets over and added 1,041 buffers, and with the ECO's 1,422 new cells and 1,228 larger ones
# the global route's overflow rose from 389 to 598 (run K3).
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
read_sdc $project_root/constraints/bpt_func.sdc
puts "After the electrical repair:"
report_corners

# Repair setup, then hold in both modes (flow/repair.tcl)
repair_timing -setup -skip_buffer_removal -setup_margin 0.02 -skip_pin_swap -repair_tns 100 -max_passes 100
remove_buffer_chains
repair_hold_both_modes
puts "After the timing repair:"
report_corners

# Legalize only what repair added or resized
set locked 0
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
connect_supplies
puts "Added $added cells, resized $resized and kept $locked in place"

# Route the block globally, as the routing stage does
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
