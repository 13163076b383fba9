# Clock trees and timing repair
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/regions.tcl
source [file dirname [info script]]/trees.tcl
open_stage stitch
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Move each clock gate to the middle of its registers
# The placer puts a gate by its enable logic, which can stretch its leaf tree across a unit.
set moved 0
foreach inst [$block getInsts] {
  if {![string match *slgcp* [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  if {$loads > 0} {
    $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    incr moved
  }
}
puts "Moved $moved clock gates to their registers"
detailed_placement

# Take the SRAM clock pins off the net
# The tree builder gives macros a tree of their own, which clocks them well before the registers,
# so the SRAMs join the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm A_CLK] getNet]
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $net} {
      error "[$inst getName]/$pin is not on the net of A_CLK"
    }
    $iterm disconnect
  }
  lappend sram_clocks $inst $net
}
puts "Took [expr {[llength $sram_clocks] / 2}] SRAMs off the clock net"

# Clone each clock gate so that every copy drives one cluster of its registers
# With one gate per enable, a gate's registers hung on a tree of their own below it, up to four
# levels deep (630 registers on the lag array's chain gate), and every other leaf was balanced to
# the deepest such branch: on run N3 delay cells made up 1.2 to 1.6 ns of the 4.07 ns insertion
# delay, and the deflection unit's gates, clocked a whole gated tree before their registers' and
# their launching registers', missed their enable checks by up to 1.36 ns. Here a gate's
# registers are cut into clusters of at most 8 within 80 um, each with a copy of the gate at its
# middle driving an sg13g2_buf_2 beside it, which drives the cluster. Every gate then sits one
# buffer above its registers, at the depth of the tree's leaf buffers, and the tree below the
# taps takes the copies as its sinks. Each copy has the gate's enable and test inputs.
# A cluster loads its buffer with about 30 to 45 fF, where the typical corner's table gives an
# sg13g2_buf_2 an edge of 0.07 to 0.09 ns. An sg13g2_buf_8 would add about 17,000 um2 over the
# 1,374 clusters, which the utilization bound of the floorplan does not leave.
proc clone_clock_gates {extent} {
  global block db
  set gates 0
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match *slgcp* [[$inst getMaster] getName]]} continue
    set gclk [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} continue
    set index 0
    foreach group [split_groups $loads $extent] {
      set location [sink_centroid $group]
      if {$index == 0} {
        set gate $inst
        set gate_net $gclk
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy_$index"]
        foreach pin {CLK GATE SCE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set gate_net [odb::dbNet_create $block "[$gclk getName]_copy_$index"]
        $gate_net setSigType CLOCK
        [$gate findITerm GCLK] connect $gate_net
        incr copies
      }
      $gate setLocation {*}$location
      $gate setPlacementStatus PLACED
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "clkbuf_gate_[$gate getName]"]
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block "[$gate_net getName]_leaf"]
      $leaf setSigType CLOCK
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $leaf
      }
      [$buffer findITerm A] connect $gate_net
      [$buffer findITerm X] connect $leaf
      incr index
    }
    incr gates
  }
  puts "Cloned $gates clock gates into [expr {$gates + $copies}] gates of one cluster each"
}
clone_clock_gates [dbu 80]
detailed_placement

# Build the core clock trunk (flow/trees.tcl)
set tap_nets [build_clock_trunk]
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(root|spine|repeat)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Build the local trees below the taps, the gated branches and the fabric tree
# The kit's fanout limit of 8 binds the clock tree too, so clusters hold 8 sinks at most.
# Clock gates count as macro sinks for the tree builder, and are clustered like registers.
# Only the listed nets get a tree; the gates' clusters have their buffers already.
set tree_roots {}
foreach net $tap_nets {
  lappend tree_roots [$net getName]
}
lappend tree_roots [[[$block findBTerm fab_clk] getNet] getName]
puts "Building trees below [llength $tree_roots] nets"
estimate_parasitics -placement
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -clk_nets [join $tree_roots " "] \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 120 -distance_between_buffers 150

# Tell tree buffers from other cells
proc is_tree_buffer {inst} {
  return [regexp {^(clkbuf|delaybuf)} [$inst getName]]
}

# Find the nets of the free tree below a clock net
proc tree_nets {net} {
  set result {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend result $current
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $result
}

# Hang each SRAM on the nearest tree net with room for one more load
# A buffer of its own beside the pins drives both clock pins. The balancing below leaves it
# at its tree's latency. As with the taps (flow/trees.tcl), a tree net whose driver reaches the
# clock pins without crossing an SRAM comes first.
set index 0
set boxes [macro_boxes]
foreach {inst root} $sram_clocks {
  lassign [[$inst findITerm A_CLK] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  set best_reached 0
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} continue
    # Only the tool's tree buffers qualify: the trunk's nets are balanced as a whole, and another
    # SRAM's buffer would put one SRAM behind the other (run J3 had two SRAMs so).
    if {[llength [$net getITerms]] > 8 || [regexp {^clkbuf_(root|spine|repeat|tap|sram)} [[$driver getInst] getName]]} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set reached [l_path_clear $x $y $pin_x $pin_y $boxes]
    if {$best eq "" || $reached > $best_reached || ($reached == $best_reached && $distance < $best_distance)} {
      set best $net
      set best_distance $distance
      set best_reached $reached
    }
  }
  if {$best eq ""} {
    error "no tree net for [$inst getName]"
  }
  if {!$best_reached} {
    puts "[$inst getName]: no tree net reaches its clock pins without crossing an SRAM"
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "clkbuf_sram_$index"]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $net
  [$inst findITerm A_CLK] connect $net
  [$inst findITerm A_BIST_CLK] connect $net
  puts "[$inst getName] on [$best getName], [format %.0f [microns $best_distance]] um from its driver"
  incr index
}
detailed_placement
connect_supplies

# Split clock nets that break the fanout limit or spread too far for one driver
# The tree builder can leave a root driving 16 leaf buffers where the sinks lie close together,
# and legalization can leave a leaf net's sinks hundreds of microns apart, whose clock pins then
# see slow edges. Each part gets a buffer of its own at its middle; the balancing below makes
# up the added level.
proc split_clock_nets {extent} {
  global block db
  set index 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] < 2} continue
    # Trunk nets between tree buffers span the die by design: only their fanout counts
    set limit 1e12
    foreach iterm $loads {
      if {![is_tree_buffer [$iterm getInst]] && ![string match clkload* [[$iterm getInst] getName]]} {
        set limit $extent
        break
      }
    }
    set groups [split_groups $loads $limit]
    if {[llength $groups] < 2} continue
    foreach group $groups {
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] "clkbuf_split_$index"]
      $buffer setLocation {*}[sink_centroid $group]
      $buffer setPlacementStatus PLACED
      set part [odb::dbNet_create $block "clknet_split_$index"]
      $part setSigType CLOCK
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $part
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $part
      incr index
    }
    lappend nets [$net getName]
  }
  puts "Split [llength $nets] clock nets into $index parts: [lrange $nets 0 9]"
}

# Balance the clock tree leaves
# The tree builder leaves free and gated branches up to a nanosecond or more apart, so each
# early leaf net gets delay cells in front of its sinks until it reaches the latest leaves.
proc leaf_latencies {} {
  estimate_parasitics -placement
  set leaves {}
  dict for {clock pins} [::clock_arrival::latencies] {
    set nets {}
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      # The SRAM clock pins stay out of the balancing
      # An SRAM input needs 1.1 to 1.3 ns of hold at the slow corner, and its read data is the
      # latest arrival at the read registers, while its address and write data have nanoseconds
      # to spare. So the SRAM clocks stay at the earlier latency of their tap's tree: balanced to
      # the latest leaf, they arrived 1.2 ns after the MBIST's registers and missed hold by
      # 1.32 ns at run J4's global route. The timer counts A_CLK among the register clock pins.
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      dict lappend nets [$iterm getNet] [list $iterm [dict get $corners slow]]
    }
    dict set leaves $clock $nets
  }
  return $leaves
}

proc add_delay {net sinks delay index} {
  global block db
  set steps {}
  set remaining [expr {$delay - 0.15e-9}]
  while {$remaining > 0.9e-9} {
    lappend steps sg13g2_dlygate4sd3_1
    set remaining [expr {$remaining - 1.0e-9}]
  }
  while {$remaining > 0.1e-9} {
    lappend steps sg13g2_buf_4
    set remaining [expr {$remaining - 0.15e-9}]
  }
  if {$delay > 0.1e-9} {
    lappend steps sg13g2_buf_4
  }
  if {[llength $steps] == 0} {
    return 0
  }
  set location [sink_centroid $sinks]
  set previous $net
  set count 0
  foreach master $steps {
    set cell [odb::dbInst_create $block [$db findMaster $master] "clkbuf_balance_${index}_$count"]
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $previous
    set previous [odb::dbNet_create $block "clknet_balance_${index}_$count"]
    $previous setSigType CLOCK
    [$cell findITerm X] connect $previous
    incr count
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $previous
  }
  return $count
}

# Delay each clock gate by what its earliest-needed leaf lacks
# Delay ahead of a gate serves its whole branch with one chain, and a later gate leaves its
# enable path less of the cycle to lose.
proc balance_gates {tolerance} {
  global block
  set leaves [leaf_latencies]
  set latency {}
  dict for {clock nets} $leaves {
    dict for {net items} $nets {
      foreach item $items {
        set value [lindex $item 1]
        if {![dict exists $latency $net] || $value > [dict get $latency $net]} {
          dict set latency $net $value
        }
      }
    }
  }
  set target [tcl::mathfunc::max {*}[dict values $latency]]
  set index 0
  set delayed 0
  foreach inst [$block getInsts] {
    if {![string match *slgcp* [[$inst getMaster] getName]]} continue
    set latest 0
    foreach net [tree_nets [[$inst findITerm GCLK] getNet]] {
      if {[dict exists $latency $net]} {
        set latest [expr {max($latest, [dict get $latency $net])}]
      }
    }
    if {$latest > 0 && $latest < $target - $tolerance} {
      set clock_pin [$inst findITerm CLK]
      incr delayed [add_delay [$clock_pin getNet] [list $clock_pin] [expr {$target - $latest}] "gate_$index"]
      incr index
    }
  }
  puts [format "Delayed %d clock gates with %d cells toward %.3f ns" $index $delayed [expr {$target * 1e9}]]
}

proc balance_leaves {rounds tolerance} {
  set index 0
  set targets {}
  for {set round 0} {$round < $rounds} {incr round} {
    set inserted 0
    dict for {clock nets} [leaf_latencies] {
      set means {}
      dict for {net items} $nets {
        set sum 0.0
        foreach item $items {
          set sum [expr {$sum + [lindex $item 1]}]
        }
        dict set means $net [expr {$sum / [llength $items]}]
      }
      if {![dict exists $targets $clock]} {
        dict set targets $clock [tcl::mathfunc::max {*}[dict values $means]]
      }
      set target [dict get $targets $clock]
      if {$round == 0} {
        set ranked [lsort -real -decreasing -stride 2 -index 1 $means]
        foreach {net mean} [lrange $ranked 0 9] {
          puts [format "  latest leaf %s %.3f ns" [$net getName] [expr {$mean * 1e9}]]
        }
      }
      set early 0
      dict for {net mean} $means {
        if {$mean < $target - $tolerance} {
          set sinks {}
          foreach item [dict get $nets $net] {
            lappend sinks [lindex $item 0]
          }
          incr inserted [add_delay $net $sinks [expr {$target - $mean}] $index]
          incr index
          incr early
        }
      }
      puts [format "Round %d, %s: target %.3f ns, %d early leaves" $round $clock [expr {$target * 1e9}] $early]
    }
    puts "Round $round: inserted $inserted delay cells"
    if {$inserted == 0} break
  }
}

# Bring every tap of the trunk to the latest tap's latency with one chain at its input
# The taps' latencies differ by the trunk's lengths and their trees' depths: the channel mouths'
# taps lie up to 0.7 ns after the south taps (run N3), and with the gates cloned, balancing the
# gates alone put a chain in front of 1,553 of the 1,560 gates (4,918 cells, run R1's cts). One
# chain at a tap serves its whole tree, so the gates and leaves below are only trimmed.
proc subtree_nets {net} {
  set result {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend result $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match *slgcp* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $result
}

proc balance_taps {tap_nets tolerance} {
  set latency {}
  dict for {net items} [dict get [leaf_latencies] core_clk] {
    foreach item $items {
      set value [lindex $item 1]
      if {![dict exists $latency $net] || $value > [dict get $latency $net]} {
        dict set latency $net $value
      }
    }
  }
  set latest {}
  foreach tap $tap_nets {
    set value 0
    foreach net [subtree_nets $tap] {
      if {[dict exists $latency $net]} {
        set value [expr {max($value, [dict get $latency $net])}]
      }
    }
    dict set latest $tap $value
  }
  set target [tcl::mathfunc::max {*}[dict values $latest]]
  set cells 0
  set index 0
  dict for {tap value} $latest {
    set input [[$tap getFirstOutput] getInst]
    puts [format "  tap %s: latest leaf %.3f ns" [$input getName] [expr {$value * 1e9}]]
    if {$value > 0 && $value < $target - $tolerance} {
      set pin [$input findITerm A]
      incr cells [add_delay [$pin getNet] [list $pin] [expr {$target - $value}] "tap_$index"]
      incr index
    }
  }
  puts [format "Delayed %d taps with %d cells toward %.3f ns" $index $cells [expr {$target * 1e9}]]
}

split_clock_nets [dbu 150]
detailed_placement
set ::clock_tree_built 1
read_sdc $project_root/constraints/bpt_func.sdc
balance_taps $tap_nets 50e-12
balance_gates 50e-12
balance_leaves 4 50e-12

# Bring the fabric tree to the core tree's latency
# In scan shift one tester clock drives both clock pins, and the core tree, whose gated
# branches are deeper, arrives about 3 ns later at the slow corner (run F1), which breaks hold
# on every path from the fabric into the core. A delay chain at the fabric root closes the gap.
proc mean_latency {clock} {
  set sum 0.0
  set count 0
  dict for {net items} [dict get [leaf_latencies] $clock] {
    foreach item $items {
      set sum [expr {$sum + [lindex $item 1]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
set core_latency [mean_latency core_clk]
set fab_latency [mean_latency fab_clk]
puts [format "Mean latency: core_clk %.3f ns, fab_clk %.3f ns" [expr {$core_latency * 1e9}] [expr {$fab_latency * 1e9}]]
# The chain's delay is an estimate, so it is measured and extended up to four times.
for {set round 0} {$round < 4 && $fab_latency < $core_latency - 50e-12} {incr round} {
  set root_net [[$block findBTerm fab_clk] getNet]
  set root_loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend root_loads $iterm
    }
  }
  set cells [add_delay $root_net $root_loads [expr {$core_latency - $fab_latency}] fab_root_$round]
  set core_latency [mean_latency core_clk]
  set fab_latency [mean_latency fab_clk]
  puts [format "Delayed the fabric root by %d cells: core_clk %.3f ns, fab_clk %.3f ns" $cells \
    [expr {$core_latency * 1e9}] [expr {$fab_latency * 1e9}]]
}
detailed_placement
connect_supplies

# Read the constraints again with the clocks propagated
# Port budgets count from the mean arrival of the tree, which only now exists.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $project_root/constraints/bpt_func.sdc
report_clock_skew
report_clock_latency

# Repair slew and setup at the slow corner
set_max_transition 0.6 [current_design]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_buffer_removal -setup_margin 0.05 -skip_pin_swap -repair_tns 100 -max_passes 200
remove_buffer_chains

# Repair hold in both modes (flow/repair.tcl)
repair_hold_both_modes

# Legalize, then repair setup again by sizing alone
# Legalizing the repair and hold buffers can move cells far where the column is dense, which
# once cost 2.3 ns on a normalizer path, so setup is repaired again and the result legalized.
# Buffering stays off here, since it left a chain of 30 single-fanout buffers on one path.
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -skip_buffering -skip_buffer_removal -setup_margin 0.05 -skip_pin_swap -repair_tns 100 -max_passes 100
detailed_placement
connect_supplies
check_placement -verbose

# Report
region_label_cells
region_report
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage cts
