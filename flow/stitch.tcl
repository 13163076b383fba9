# Scan chain stitching
source [file dirname [info script]]/load.tcl
open_stage place
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# Find the clock port behind a clock pin
# The walk passes clock gates and buffers, so a gated flop belongs to its root clock.
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
}

# Split the scan flops by clock domain
set domains [dict create core_clk {} fab_clk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
}
if {[dict size $domains] != 2} {
  error "scan flops on clocks other than core_clk and fab_clk: [dict keys $domains]"
}
set core_flops [dict get $domains core_clk]
set fabric_flops [dict get $domains fab_clk]
set total [expr {[llength $core_flops] + [llength $fabric_flops]}]
puts "Scan flops: [llength $core_flops] core, [llength $fabric_flops] fabric"

# Order flops along a serpentine of horizontal bands
# Bands of about eight rows keep each link short, and cutting the order into runs gives each chain a strip of the core.
set band_height [dbu 30]
proc serpentine {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend result [lindex $item 2]
  }
  return $result
}
set core_order [serpentine $core_flops $band_height]
set fabric_order [serpentine $fabric_flops $band_height]

# Size the chains within one flop of each other
set lengths {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend lengths [expr {$total / $chain_count + ($i < $total % $chain_count ? 1 : 0)}]
}

# Give the fabric segment to the chain whose strip holds its flops
set fabric_y 0
foreach inst $fabric_flops {
  incr fabric_y [lindex [$inst getLocation] 1]
}
set fabric_y [expr {$fabric_y / [llength $fabric_flops]}]
set fabric_chain 0
set start 0
for {set i 0} {$i < $chain_count} {incr i} {
  set core_length [lindex $lengths $i]
  set first_y [lindex [[lindex $core_order $start] getLocation] 1]
  if {$first_y <= $fabric_y} {
    set fabric_chain $i
  }
  incr start $core_length
}
if {[llength $fabric_flops] >= [lindex $lengths $fabric_chain]} {
  error "the fabric segment does not fit in one chain"
}
puts "Fabric segment joins chain $fabric_chain"

# Cut the core order into the chains
set chains {}
set start 0
for {set i 0} {$i < $chain_count} {incr i} {
  set core_length [lindex $lengths $i]
  if {$i == $fabric_chain} {
    set core_length [expr {$core_length - [llength $fabric_flops]}]
  }
  set segment [lrange $core_order $start [expr {$start + $core_length - 1}]]
  incr start $core_length
  lappend chains $segment
}

# Keep synchronizer first stages off the chain ends and off the end of the fabric segment
# The last flop drives scan_out, and a first stage there would take a foreign signal straight to a
# port. The fabric segment's last flop drives the lock-up latch's data input, which no scan
# multiplexer shuts off in mode func: with timing-driven placement the fabric reset
# synchronizer's first stage came last there, and fed the latch beside its second stage.
proc last_not_first_stage {segment} {
  set last [expr {[llength $segment] - 1}]
  set position $last
  while {[string match *stage1* [[lindex $segment $position] getName]]} {
    incr position -1
  }
  if {$position != $last} {
    set flop [lindex $segment $position]
    set segment [lreplace $segment $position $position]
    lappend segment $flop
    puts "Moved [$flop getName] to the end of its segment"
  }
  return $segment
}
for {set i 0} {$i < $chain_count} {incr i} {
  lset chains $i [last_not_first_stage [lindex $chains $i]]
}
set fabric_order [last_not_first_stage $fabric_order]

# Connect a scan input pin
proc connect_scan {inst net} {
  set pin [$inst findITerm SCD]
  $pin disconnect
  $pin connect $net
}

# Place a new cell on top of a neighbour and let legalization move it
proc add_cell {name master near} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

# Free the scan outputs from the tie cell of the RTL
# Synthesis drives all eight ports from one net and one tie cell.
set tied_nets {}
for {set i 0} {$i < $chain_count} {incr i} {
  set bterm [$block findBTerm "scan_out\[$i\]"]
  set net [$bterm getNet]
  if {$net ne "NULL" && [lsearch $tied_nets $net] < 0} {
    lappend tied_nets $net
  }
  $bterm disconnect
}
foreach net $tied_nets {
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    if {![string match *tielo* [[$tie getMaster] getName]]} {
      error "scan output net [$net getName] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# Stitch each chain from scan_in to scan_out
set report [open $project_root/build/stitch/chains.txt w]
for {set i 0} {$i < $chain_count} {incr i} {
  set input_net [[$block findBTerm "scan_in\[$i\]"] getNet]
  if {$input_net eq "NULL"} {
    error "scan_in\[$i\] has no net"
  }
  set members {}

  # Drive the chain from scan_in through a buffer beside its first flop
  # A port that meets a flop pin directly leaves its slew and load to the wire between them.
  if {$i == $fabric_chain} {
    set first_flop [lindex $fabric_order 0]
  } else {
    set first_flop [lindex $chains $i 0]
  }
  set buffer [add_cell "scan_in_buffer_$i" sg13g2_buf_2 $first_flop]
  [$buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$i"]
  [$buffer findITerm X] connect $previous

  # Lead with the fabric segment and its lock-up latch
  # The latch opens while the fabric clock is low, so the core's first flop sees the fabric
  # data half a cycle later and a skew between the two trees cannot race it.
  if {$i == $fabric_chain} {
    foreach inst $fabric_order {
      connect_scan $inst $previous
      set previous [[$inst findITerm Q] getNet]
      lappend members [$inst getName]
    }
    set last_fabric [lindex $fabric_order end]
    set latch [add_cell scan_lockup sg13g2_dllrq_1 $last_fabric]
    set tie [add_cell scan_lockup_tie sg13g2_tiehi $last_fabric]
    set tie_net [odb::dbNet_create $block scan_lockup_reset]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect [[$last_fabric findITerm CLK] getNet]
    set previous [odb::dbNet_create $block scan_lockup_q]
    [$latch findITerm Q] connect $previous
    lappend members [$latch getName]
  }

  # Follow with the core segment
  foreach inst [lindex $chains $i] {
    connect_scan $inst $previous
    set previous [[$inst findITerm Q] getNet]
    lappend members [$inst getName]
  }

  # Drive scan_out through a buffer beside the last flop
  # The buffer keeps the port's wire off the flop's own net.
  set output_net [odb::dbNet_create $block "scan_out\[$i\]"]
  [$block findBTerm "scan_out\[$i\]"] connect $output_net
  set last_flop [lindex $chains $i end]
  set buffer [add_cell "scan_out_buffer_$i" sg13g2_buf_2 $last_flop]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $output_net

  puts "Chain $i: [expr {[llength $members] - ($i == $fabric_chain)}] flops"
  puts $report "chain $i [join $members { }]"
}
close $report

# Buffer the scan enable
# The timer holds scan_en at 0 in the functional mode, and repair skips a constant net, so its
# 6,900 loads get their tree only with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize the new cells
detailed_placement
connect_supplies
check_placement -verbose

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage stitch
