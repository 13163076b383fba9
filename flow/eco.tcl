# Timing ECO on the routed database
# Timing is repaired on extracted parasitics, only new, resized and moved cells are legalized,
# the wires of the nets they touch are destroyed and those nets routed again. The other cells keep
# their places and the other nets their wires, apart from what the detailed router moves.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/repair.tcl
open_stage detail_route
file mkdir $project_root/build/eco
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $project_root/constraints/bpt_func.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Timing before the ECO, on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
puts "Before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns

# Remember every cell's master, place and status
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Remember every signal net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair on the extracted parasitics
remove_fillers
global_route -start_incremental
set_max_transition 0.6 [current_design]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_buffer_removal -setup_margin 0.02 -skip_pin_swap -repair_tns 100 -max_passes 100
repair_hold_both_modes

# Legalize only what repair added or resized
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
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
puts "Kept $locked cells in place"

# Destroy the wires of every net whose pins changed, and of every net on a new, resized or
# moved cell
# Buffering moves pins from one net to another, which leaves the old wire on pins it no longer
# serves, and the router stops on such wires (DRT-1010).
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# The router's own wires into the SRAM pins and the ports, which lie off the routing grid, come
# back from the database as diagonal segments that the router refuses on reading (DRT-1010), so
# the nets on SRAM pins and ports are routed again as well.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "Destroyed the wires of $destroyed of [dict size $touched] touched nets"
connect_supplies
global_route -end_incremental -allow_congestion -verbose

# Route the touched nets, repair antennas again where the new wires break them, and fill
set iterations $::env(DETAIL_ROUTE_ITERATIONS)
detailed_route -output_drc $project_root/build/eco/drc.rpt -verbose 1 -or_seed 1 -droute_end_iter $iterations
set antenna_nets [check_antennas -report_file $project_root/build/eco/antenna_before.rpt]
puts "Antenna violations after the ECO routing: $antenna_nets nets"
if {$antenna_nets > 0} {
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route -output_drc $project_root/build/eco/drc.rpt -verbose 1 -or_seed 1 -droute_end_iter $iterations
  check_antennas -report_file $project_root/build/eco/antenna.rpt
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement

save_stage eco
