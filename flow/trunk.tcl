# Route the core clock's trunk before every other net
# The global router, clearing overflow, sent the trunk nets round the column: on run W's routing
# stage the high spine's net ran 2,870 um for pins within a box of 536 by 363 um, and its guides
# reached the die's east edge; sign-off's extraction then gave it 0.607 pF, and the west stack's
# tap reached its registers about 1.5 ns later than the timing before routing showed (design
# review F8). Routed alone, in global and detailed routing, the trunk's 39 nets took 6,948 um
# against 11,937 um (trial B1), and the wires then stand as blockages when the other nets are
# routed. The trunk is every net that flow/trees.tcl builds above the taps: the clock port's net
# and the nets of the root, spine, repeater and tap balancing buffers.
proc trunk_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_(root|repeat_.*|spine_.*|balance_tap_.*)$} [$inst getName]]} {
      set net [[$inst findITerm X] getNet]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  set port [[$block findBTerm core_clk] getNet]
  if {$port eq "NULL" || [llength $nets] == 0} {
    error "no core clock trunk found"
  }
  lappend nets $port
  return $nets
}

# Route the trunk alone, globally and in detail, with every other signal net held out
# The routers skip special nets, so each other net is special for the trunk's routing only.
proc route_trunk_first {report_dir} {
  set block [ord::get_db_block]
  set trunk [trunk_nets]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $trunk $net] >= 0} continue
    $net setSpecial
    lappend held $net
  }
  file mkdir $report_dir
  global_route -congestion_iterations 10 -allow_congestion -verbose
  detailed_route -output_drc $report_dir/trunk_drc.rpt -verbose 1 -or_seed 1 -droute_end_iter 5
  foreach net $held {
    $net clearSpecial
  }
  foreach net $trunk {
    if {[$net getWire] eq "NULL"} {
      error "trunk net [$net getName] has no wire after its routing"
    }
  }
  puts "Routed the trunk first: [llength $trunk] nets"
}
