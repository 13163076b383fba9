# Third round of the routing repair, on the routed wires of the second
# The second round (flow/eco2.tcl) repairs on sign-off's extraction of the first round's wires,
# but the nets that it adds or changes are timed there on their placement estimate, and their
# routed wires come out longer: on run M5 that round's own figure was -1.32 ns with 96 endpoints
# over, and sign-off on its routed database read -1.41 ns with 293 (buffers of one to eight
# loads, sg13g2_buf_1 and _2, left in front of loads that their routed wires made heavy). This
# round reads sign-off's extraction of the second round's routed database, once the nets of that
# routing's markers are routed again (flow/reroute.tcl, stage reroute2), moves the clock
# buffers out of the rows beside the SRAMs, takes the gates of the worst paths off their
# detours, repairs on that extraction, legalizes only what it changed,
# takes out the wires of the nets that it touched and routes them globally around the wires that
# stay. Their detailed routing is the next stage (flow/round_route.tcl).
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/round.tcl
source [file dirname [info script]]/diodes.tcl
open_round reroute2_route eco3
set um [dbu 1]

# Sign-off's extraction of the routed database, less the nets that this round has changed
# The placement estimate goes first, as the model of the nets that repair changes; the SPEF then
# replaces it on every routed net that it still describes. A net whose pins this round has
# changed is left out of the SPEF that is read, so that it keeps its placement estimate instead
# of a wire that no longer connects its pins (the second round read such nets from the full
# extraction, with the timer's warnings that a pin is not on its net).
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc write_spef_without {source target changed} {
  set in [open $source r]
  set out [open $target w]
  set dropped {}
  set names {}
  set section header
  set skip 0
  while {[gets $in line] >= 0} {
    if {$section eq "header" && [string match {\*NAME_MAP*} $line]} {
      set section map
    } elseif {$section eq "map" && [string match {\*D_NET *} $line]} {
      set section nets
    }
    if {$section eq "map"} {
      if {[regexp {^(\*[0-9]+) (.*)$} $line -> index name]} {
        dict set names $index [plain_name $name]
      }
    } elseif {$section eq "nets"} {
      if {[regexp {^\*D_NET (\S+) } $line -> index]} {
        set name [expr {[dict exists $names $index] ? [dict get $names $index] : [plain_name $index]}]
        set skip [dict exists $changed $name]
        if {$skip} {
          lappend dropped $name
        }
      }
      if {$skip} {
        if {$line eq "*END"} {
          set skip 0
        }
        continue
      }
    }
    puts $out $line
  }
  close $in
  close $out
  set missing {}
  dict for {name value} $changed {
    if {$name ni $dropped} {
      lappend missing $name
    }
  }
  return [list [llength $dropped] $missing]
}

proc read_round_parasitics {changed} {
  global project_root
  set parasitics_dir $project_root/build/eco3_input/signoff/parasitics
  estimate_parasitics -placement
  foreach {corner file} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    set source $parasitics_dir/$file.spef
    if {[dict size $changed] == 0} {
      read_spef -corner $corner $source
      continue
    }
    set target $project_root/build/eco3/$file.kept.spef
    lassign [write_spef_without $source $target $changed] dropped missing
    puts "Corner $corner: $dropped changed nets left on their placement estimate\
      ([llength $missing] new nets without an extraction)"
    read_spef -corner $corner $target
    file delete $target
  }
}

read_round_parasitics {}
puts "Before the third round:"
report_corners

# Every cell's master, place and status, and every signal net's pins (flow/round.tcl)
record_design

# Clock buffers off the rows beside an SRAM
# The two rows next to an SRAM edge are the worst fed of the rails: on run M5 the VSS drop at 1.25
# times the virus power reached 24.69 mV (limit 24 mV) in the bottom row of the west stack's
# lowest channel, at a balance buffer beside the strip reader's clock buffers. Moving the clock
# buffers of those rows four to seven rows into the channel, in turn along each edge so that
# they do not gather in one row, took the drop on that database to 22.56 mV on VSS and 16.04 mV on
# VDD (flow/eco3.tcl's rule applied to M5's final database and legalized, with M5's power
# table). A buffer with a sink beyond an SRAM keeps its place and its wire, since this round's
# global route would take a new wire across the SRAM into its supply pins (run M4).
proc beyond_an_sram {iterm srams} {
  global um
  lassign [$iterm getAvgXY] found driver_x driver_y
  foreach sink [[$iterm getNet] getITerms] {
    if {![$sink isInputSignal]} continue
    lassign [$sink getAvgXY] found x y
    foreach sram $srams {
      if {min($driver_x, $x) < [$sram xMax] - 10 * $um && max($driver_x, $x) > [$sram xMin] + 10 * $um &&
          min($driver_y, $y) < [$sram yMax] - 10 * $um && max($driver_y, $y) > [$sram yMin] + 10 * $um} {
        return 1
      }
    }
  }
  return 0
}

proc spread_edge_clock_buffers {} {
  global block
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams [$inst getBBox]
    }
  }
  set edge_cells {}
  set kept 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set box [$inst getBBox]
    foreach sram $srams {
      if {[$box xMax] <= [$sram xMin] || [$box xMin] >= [$sram xMax]} continue
      set above [expr {[$box yMin] - [$sram yMax]}]
      set below [expr {[$sram yMin] - [$box yMax]}]
      set direction 0
      if {$above >= 0 && $above < 2 * $row_height} {
        set direction 1
      } elseif {$below >= 0 && $below < 2 * $row_height} {
        set direction -1
      }
      if {$direction == 0} continue
      if {[beyond_an_sram $output $srams]} {
        incr kept
      } else {
        lappend edge_cells [list [$box xMin] $inst $direction]
      }
      break
    }
  }
  set index 0
  foreach entry [lsort -integer -index 0 $edge_cells] {
    lassign $entry x inst direction
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + $direction * (4 + $index % 4) * $row_height}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        mark_net [$iterm getNet]
      }
    }
    incr index
  }
  puts "Moved $index clock buffers off the rows beside an SRAM; kept $kept with sinks beyond an SRAM"
}

set changed_nets {}
proc mark_net {iterm_or_net} {
  global changed_nets
  if {$iterm_or_net ne "NULL"} {
    dict set changed_nets [plain_name [$iterm_or_net getName]] 1
  }
}
spread_edge_clock_buffers

# Cells off their detours
# Global placement leaves some gates of a path far from both their path neighbours, pulled by
# their other pins: on run M5 the worst path ran from the input port dfl_ready on the east edge
# through sg13g2_buf_16 repeaters 800 um west to an sg13g2_a22oi_1 beside the estimator and back
# east to the deflection unit's clock gates (-1.41 ns, 2.5 ns of repeaters), since the gate's
# other inputs come from the estimator. Repair can only size and buffer such a gate. Here a gate
# of a failing path whose detour from its logic neighbours on the path (the cells before and
# after it, repeaters not counted) exceeds 400 um moves onto the straight line between them.
# It is wired to its logic neighbours directly; repeaters left without a load are taken out,
# and repeaters that still drive other loads stay. A move is taken only where the timer's
# arrivals on the path, less a buffered wire of 1 ps/um on the new lengths, gain at least
# 0.2 ns, and no other input or load of the gate ends worse than it is or below zero; repair
# below then buffers the new wires on their placement estimate.
set wire_delay 0.001
set detour_limit 400.0
set minimum_gain 0.2

proc pin_location {pin} {
  global block
  if {[get_property $pin is_port]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}

proc distance {a b} {
  global um
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($um)}]
}

proc is_repeater {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_movable_gate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
    return 0
  }
  set name [$master getName]
  foreach pattern {sg13g2_buf_* sg13g2_dlygate* sg13g2_antenna* sg13g2_tie* sg13g2_*lgcp* sg13g2_fill* sg13g2_decap*} {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# The pins of a path as elements: a port, or a cell with the pin where the path enters it and
# the pin where it leaves, each with its arrival
proc path_elements {path} {
  set elements {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin is_port]} {
      lappend elements [list port {} $pin $arrival $pin $arrival]
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[llength $elements] > 0 && [lindex $elements end 1] eq $inst} {
      set element [lindex $elements end]
      lset elements end [list cell $inst [lindex $element 2] [lindex $element 3] $pin $arrival]
    } else {
      lappend elements [list cell $inst $pin $arrival $pin $arrival]
    }
  }
  return $elements
}

# The one driver pin of a pin's net, or an empty string
proc net_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1} {
    return [lindex $drivers 0]
  }
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $ports] == 1} {
    return [lindex $ports 0]
  }
  return ""
}

# Loads of an output pin's net other than the given pin
proc side_loads {output_pin next_pin} {
  set loads {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output_pin] -filter "direction == input"] {
    if {[get_full_name $load] ne [get_full_name $next_pin]} {
      lappend loads $load
    }
  }
  foreach port [get_ports -quiet -of_objects [get_nets -of_objects $output_pin] -filter "direction == output"] {
    lappend loads $port
  }
  return $loads
}

proc find_net {name} {
  global block
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  return $net
}

proc slack_of {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

set candidates {}
# The paths' pins first: reading a slack below starts a search that frees the path objects
set paths {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  lappend paths [path_elements $path]
}
foreach elements $paths {
  set logic {}
  for {set index 0} {$index < [llength $elements]} {incr index} {
    set element [lindex $elements $index]
    if {[lindex $element 0] eq "port" || ![is_repeater [lindex $element 1]]} {
      lappend logic $index
    }
  }
  for {set j 1} {$j < [llength $logic] - 1} {incr j} {
    set a [lindex $elements [lindex $logic [expr {$j - 1}]]]
    set c [lindex $elements [lindex $logic $j]]
    set b [lindex $elements [lindex $logic [expr {$j + 1}]]]
    lassign $c kind inst c_in c_in_arrival c_out c_out_arrival
    if {$kind ne "cell" || ![is_movable_gate $inst]} continue
    set a_out [lindex $a 4]
    set b_in [lindex $b 2]
    set a_place [pin_location $a_out]
    set b_place [pin_location $b_in]
    set c_place [pin_location $c_in]
    set detour [expr {[distance $a_place $c_place] + [distance $c_place $b_place] - [distance $a_place $b_place]}]
    if {$detour < $detour_limit} continue
    # The nearest point of the line between the neighbours
    lassign $a_place ax ay
    lassign $b_place bx by
    lassign $c_place cx cy
    set length2 [expr {double($bx - $ax) * ($bx - $ax) + double($by - $ay) * ($by - $ay)}]
    set t [expr {$length2 > 0 ? (($cx - $ax) * double($bx - $ax) + ($cy - $ay) * double($by - $ay)) / $length2 : 0.0}]
    set t [expr {min(1.0, max(0.0, $t))}]
    set target [list [expr {round($ax + $t * ($bx - $ax))}] [expr {round($ay + $t * ($by - $ay))}]]
    set in_gain [expr {($c_in_arrival - [lindex $a 5]) - $wire_delay * [distance $a_place $target]}]
    set out_gain [expr {([lindex $b 3] - $c_out_arrival) - $wire_delay * [distance $target $b_place]}]
    set gain [expr {$in_gain + $out_gain}]
    if {$gain < $minimum_gain} continue
    # The repeaters between the neighbours and the gate
    set first [lindex $logic [expr {$j - 1}]]
    set middle [lindex $logic $j]
    set last [lindex $logic [expr {$j + 1}]]
    set in_chain [lrange $elements [expr {$first + 1}] [expr {$middle - 1}]]
    set out_chain [lrange $elements [expr {$middle + 1}] [expr {$last - 1}]]
    set ok 1
    # A gate that drives other loads too stays for them, and a copy of it at the new place
    # drives the path; otherwise the gate itself moves, and its other loads' wires change length
    set gate_loads [side_loads $c_out [expr {[llength $out_chain] > 0 ? [lindex $out_chain 0 2] : $b_in}]]
    set mode [expr {[llength $gate_loads] > 0 ? "copy" : "move"}]
    if {$mode eq "copy" && [get_property $b_in is_port]} continue
    # The gate's other inputs change length, and a path from them gains the output side
    foreach pin [get_pins -of_objects [get_cells -of_objects $c_in] -filter "direction == input"] {
      if {[get_full_name $pin] eq [get_full_name $c_in]} continue
      set driver [net_driver $pin]
      if {$driver eq ""} continue
      set slack [slack_of $pin]
      set longer [expr {[distance [pin_location $driver] $target] - [distance [pin_location $driver] $c_place]}]
      if {$slack + $out_gain - $wire_delay * $longer < min($slack, 0.0)} {
        set ok 0
      }
    }
    # Repeaters after the gate: the last one that drives other loads stays and is fed by the
    # gate directly; it must lie near the gate's new place, and no earlier one may drive others
    set keep_out -1
    for {set k 0} {$k < [llength $out_chain]} {incr k} {
      set next [expr {$k + 1 < [llength $out_chain] ? [lindex $out_chain [expr {$k + 1}] 2] : $b_in}]
      if {[llength [side_loads [lindex $out_chain $k 4] $next]] > 0} {
        if {$keep_out >= 0} {
          set ok 0
        }
        set keep_out $k
      }
    }
    if {$keep_out >= 0 && [distance [pin_location [lindex $out_chain $keep_out 2]] $target] > 300} {
      set ok 0
    }
    # Repeaters before the gate: those after the last one that drives other loads are left
    # without a load and go
    set keep_in -1
    for {set k 0} {$k < [llength $in_chain]} {incr k} {
      set next [expr {$k + 1 < [llength $in_chain] ? [lindex $in_chain [expr {$k + 1}] 2] : $c_in}]
      if {[llength [side_loads [lindex $in_chain $k 4] $next]] > 0} {
        set keep_in $k
      }
    }
    if {!$ok} continue
    set neighbours {}
    foreach element [list $a $b] {
      if {[lindex $element 0] eq "cell"} {
        lappend neighbours [[lindex $element 1] getName]
      }
    }
    lappend candidates [list $gain $inst $target [lindex $a 4] $c_in $c_out $b_in $in_chain $out_chain $keep_in $keep_out $neighbours $mode]
  }
}

# Apply the moves, the largest gain first, each cell at most once
set candidates [lsort -real -decreasing -index 0 $candidates]
set used {}
set far_inputs {}
set far_input 200.0
set moves 0
set copies 0
set removed_repeaters 0
foreach candidate $candidates {
  lassign $candidate gain inst target a_out c_in c_out b_in in_chain out_chain keep_in keep_out neighbours mode
  set involved [concat [list [$inst getName]] $neighbours]
  foreach element [concat $in_chain $out_chain] {
    lappend involved [[lindex $element 1] getName]
  }
  set clash 0
  foreach name $involved {
    if {[dict exists $used $name]} {
      set clash 1
    }
  }
  if {$clash} continue
  foreach name $involved {
    dict set used $name 1
  }
  # The nets of the gate and of its repeaters change
  foreach name $involved {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        mark_net [$iterm getNet]
      }
    }
  }
  set a_net [expr {[get_property $a_out is_port] ? [find_net [get_full_name [get_nets -of_objects $a_out]]] : [[sta::sta_to_db_pin $a_out] getNet]}]
  mark_net $a_net
  set c_in_iterm [sta::sta_to_db_pin $c_in]
  set c_out_iterm [sta::sta_to_db_pin $c_out]
  set c_net [$c_out_iterm getNet]
  if {$mode eq "copy"} {
    # The copy takes the path's input from the previous logic output, the gate's other inputs
    # from their nets, and drives a net of its own
    set gate [odb::dbInst_create $block [$inst getMaster] detour_copy_$copies]
    set out_net [odb::dbNet_create $block detour_copy_${copies}_net]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set copy_iterm [$gate findITerm [[$iterm getMTerm] getName]]
      if {[$iterm getMTerm] eq [$c_in_iterm getMTerm]} {
        $copy_iterm connect $a_net
      } elseif {[$iterm getMTerm] eq [$c_out_iterm getMTerm]} {
        $copy_iterm connect $out_net
      } elseif {[$iterm getNet] ne "NULL"} {
        $copy_iterm connect [$iterm getNet]
      }
    }
    incr copies
  } else {
    # The gate takes the path's input from the previous logic output
    set gate $inst
    set out_net $c_net
    $c_in_iterm disconnect
    $c_in_iterm connect $a_net
  }
  # The gate or its copy drives the kept repeater, or the next logic input
  if {$keep_out >= 0} {
    set fed [sta::sta_to_db_pin [lindex $out_chain $keep_out 2]]
  } elseif {[get_property $b_in is_port]} {
    set fed ""
  } else {
    set fed [sta::sta_to_db_pin $b_in]
  }
  if {$fed eq ""} {
    # The next element is an output port: the moved gate drives the port's net, which the last
    # repeater leaves
    if {[llength $out_chain] > 0} {
      set port_net [find_net [get_full_name [get_nets -of_objects $b_in]]]
      mark_net $port_net
      [sta::sta_to_db_pin [lindex $out_chain end 4]] disconnect
      $c_out_iterm disconnect
      $c_out_iterm connect $port_net
    }
  } else {
    mark_net [$fed getNet]
    $fed disconnect
    $fed connect $out_net
  }
  $gate setLocation {*}$target
  $gate setPlacementStatus PLACED
  incr moves
  # The gate's other inputs whose wire now runs far get a strong buffer beside their driver
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getMTerm] eq [$c_in_iterm getMTerm] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    if {[distance [list $x $y] $target] > $far_input} {
      dict set far_inputs [[$iterm getNet] getName] $driver
    }
  }
  puts [format "%s %s (%s) %.0f um onto its path's line, estimated gain %.2f ns" \
    [expr {$mode eq "copy" ? "Copied" : "Moved"}] [$inst getName] [[$inst getMaster] getName] \
    [distance [lindex [dict get $before [$inst getName]] 1] $target] $gain]
  # Repeaters left without a load go, with the nets that they drove
  set chain_names {}
  foreach element [concat $in_chain $out_chain] {
    lappend chain_names [[lindex $element 1] getName]
  }
  set dropped 1
  while {$dropped} {
    set dropped 0
    foreach name $chain_names {
      set repeater [$block findInst $name]
      if {$repeater eq "NULL"} continue
      set net [[$repeater findITerm X] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      foreach iterm [$repeater getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
      }
      if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $repeater
      incr removed_repeaters
      set dropped 1
    }
  }
  if {[llength [$c_net getITerms]] == 0 && [llength [$c_net getBTerms]] == 0} {
    odb::dbNet_destroy $c_net
  }
}
# A weak driver of such a wire would break the slew limit once the wire is routed (run N1: an
# sg13g2_nand4_1 moved 573 um from the drivers of its other three inputs, 3.6 to 4.8 ns at its
# pins against 2.5 ns, which the placement estimate did not show), so the driver moves to a new
# net into an sg13g2_buf_8 beside it, which drives the wire
set far_split 0
dict for {name driver} $far_inputs {
  set net [$driver getNet]
  if {$net eq "NULL" || [$net getName] ne $name} continue
  lassign [$driver getAvgXY] found x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] detour_driver_${far_split}_buffer]
  set branch [odb::dbNet_create $block detour_driver_${far_split}_net]
  $driver disconnect
  $driver connect $branch
  [$buffer findITerm A] connect $branch
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  mark_net $net
  incr far_split
}
puts "Buffered $far_split far inputs of the moved gates at their drivers"
puts "Took $moves gates off their detours ($copies by a copy) and took out $removed_repeaters repeaters\
  ([llength $candidates] candidates on [llength $paths] failing paths)"
# Nets that lost all their pins are gone; the rest keep a placement estimate
set live {}
dict for {name value} $changed_nets {
  if {![catch {find_net $name}]} {
    dict set live $name 1
  }
}
set changed_nets $live
read_round_parasitics $changed_nets
puts "After the moves of clock buffers and gates:"
report_corners

# Repair slew, capacitance and fanout with the scan enable free, then setup (flow/round.tcl)
repair_electrical_and_setup

# Remove chains of single-fanout rebuffer cells with the extraction kept (flow/round.tcl)
remove_rebuffer_chains

# Hold in both modes (flow/repair.tcl)
repair_hold_both_modes
puts "After the timing repair:"
report_corners

# The timer's figure on the legal places, every net that this round changed or added on its
# placement estimate
proc read_legal_parasitics {} {
  set changed {}
  dict for {name net} [touched_nets] {
    dict set changed [plain_name $name] 1
  }
  read_round_parasitics $changed
}

# Antenna diodes for the SRAM pins' new nets (flow/diodes.tcl)
protect_sram_pins eco3_diode
legalize_changed
read_legal_parasitics
puts "After legalization:"
report_corners

# Hold once more on the legal places, where the spread of the new cells shifts the clocks and
# wires that the hold repair saw (scratch on run M5's routed block: fast hold +0.05 ns before
# legalization, -0.01 ns after), and legalize the hold buffers
repair_hold_both_modes
protect_sram_pins eco3_diode
legalize_changed
read_legal_parasitics
puts "After the hold repair on the legal places:"
report_corners

# Take out the wires of every touched net and route those nets globally around the wires that
# stay, as the second round does (flow/round.tcl)
route_touched_nets eco3
save_stage eco3
