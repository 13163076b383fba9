# Steps shared by the repair rounds on a routed database (flow/eco.tcl, flow/eco2.tcl,
# flow/eco3.tcl)

# Open the routed database of the stage before, with the functional constraints and the routing
# layers, and take out the fillers
# Clock nets route on Metal4 and Metal5 only, as at the routing stage (flow/global_route.tcl).
proc open_round {input round} {
  global project_root
  open_stage $input
  file mkdir $project_root/build/$round
  set ::block [ord::get_db_block]
  set ::clock_tree_built 1
  read_sdc $project_root/constraints/bpt_func.sdc
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
  remove_fillers
}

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

# Sign-off's extraction of the routed database of the stage before (build/INPUT/signoff)
# The placement estimate goes first, as the model of the nets that repair changes; the SPEF then
# replaces it on every routed net.
proc read_input_parasitics {input} {
  global project_root
  set parasitics_dir $project_root/build/$input/signoff/parasitics
  estimate_parasitics -placement
  read_spef -corner slow $parasitics_dir/slow_1p08V_125C.spef
  read_spef -corner fast $parasitics_dir/fast_1p32V_m40C.spef
}

# Repair slew, capacitance and fanout with the scan enable free, then setup at the slow corner
# Mode func holds the scan enable at 0, so its fanout tree has no slew there and was never
# repaired; sign-off times it in scan shift (run J7: 5.20 ns at its worst pin). The limits are the
# kit's, as sign-off reads them (2.5 ns at most cell inputs, 0.595 ns at the SRAM pins).
proc repair_electrical_and_setup {} {
  global project_root
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  read_sdc $project_root/constraints/bpt_func.sdc
  puts "After the electrical repair:"
  report_corners
  repair_timing -setup -skip_buffer_removal -setup_margin 0.02 -skip_pin_swap -repair_tns 100 -max_passes 100
  puts "After the setup repair:"
  report_corners
}

# Every cell's master, place and status, and every signal net's pins, before the round changes
# them (::before, ::pins_before)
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

proc record_design {} {
  set ::before {}
  foreach inst [$::block getInsts] {
    dict set ::before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set ::pins_before {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set ::pins_before [$net getName] [net_pins $net]
  }
}

# Remove chains of single-fanout rebuffer cells with the extraction kept
# remove_buffer_chains (flow/repair.tcl) estimates the whole block on placement after the
# removal, which here would replace sign-off's extraction of every net that stays (in the first
# round it took the repair's own figure from -1.33 to -0.77 ns by that change of model alone), so
# the chains are removed here with the extraction kept; the removal re-estimates only the nets
# that it changes. The setup repair leaves strings of sg13g2_buf_1 rebuffer cells, inserted at
# one point, that legalization then spreads: on run N1, where the third round had no such step,
# 36 of them in a row within 50 um of the normalizer took a path that the repair read at
# -0.66 ns to -3.31 ns on the routed block.
proc remove_rebuffer_chains {} {
  set chain {}
  foreach inst [get_cells -quiet rebuffer*] {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]] -filter "direction == input"]
    if {[llength $loads] == 1 && [string match rebuffer* [get_full_name [get_cells -of_objects $loads]]]} {
      lappend chain [get_full_name $inst]
    }
  }
  puts "Removing [llength $chain] chained buffers"
  if {[llength $chain] > 0} {
    remove_buffers {*}$chain
    repair_timing -setup -skip_buffer_removal -skip_pin_swap -skip_buffering -repair_tns 50 -max_passes 100
  }
}

# Legalize only what the round added, resized or moved
proc legalize_changed {} {
  set added 0
  set resized 0
  set moved 0
  set locked 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name]} {
      incr added
    } elseif {[lindex [dict get $::before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[lindex [dict get $::before $name] 1] ne [$inst getLocation]} {
      incr moved
    } else {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name]} {
      $inst setPlacementStatus [lindex [dict get $::before $name] 2]
    }
  }
  connect_supplies
  puts "Added $added cells, resized $resized, moved $moved and kept $locked in place"
}

# Every net whose pins changed, and every net on a new, resized or moved cell, by name
proc touched_nets {} {
  set touched {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name]} {
      lassign [dict get $::before $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

# Take out the wires of the touched nets and route those nets globally around the wires that stay
# The router counts each stored wire as a blockage of the tracks it covers, so the layer
# adjustments of the routing stage, which stand in for the wires not yet routed, are taken off
# here; with both, the first trial of this scheme (run J1) overflowed by 8,045.
# Three congestion iterations, not the routing stage's 30: with 30 the router took the touched
# nets out of the full column, some of them to the die's west edge and back (run L1: 516,348 um
# of guides for 2,340 nets, 85 nets over 100 fF at double their earlier load, setup -6.73 ns on
# the routed block). With 3 the guides are 320,047 um long and overflow by 471, which the
# detailed router clears locally, since it may move the kept wires from its fourth iteration on.
# The database with the wires taken out is saved as the round's "_repaired" stage.
proc route_touched_nets {round} {
  global project_root
  set touched [touched_nets]
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "Took out the wires of $destroyed of [dict size $touched] touched nets"
  save_stage ${round}_repaired
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0
  }
  global_route -congestion_iterations 3 -allow_congestion -verbose \
    -congestion_report_file $project_root/build/$round/congestion.rpt
}
