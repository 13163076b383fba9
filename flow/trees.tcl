# Clock trunk and reset tree

# Location of a pin: its own for a macro, its cell's for a standard cell
# A macro's origin lies hundreds of microns from its pins: run J4 placed an SRAM's clock
# balancing chain at the SRAM's corner, 400 um from the clock pins, and the split of clock nets
# by extent cut the SRAM's own clock net apart.
proc pin_location {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return [$inst getLocation]
}

# Middle of a list of pins, as an instance location
proc sink_centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Cut a list of pins in halves across its longer side until each part has at most 8 pins
# and spans at most the given extent
proc split_groups {iterms extent} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] < 2 || ([llength $iterms] <= 8 && max($width, $height) <= $extent)} {
    return [list $iterms]
  }
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $extent] \
    [split_groups [lrange $sorted $half end] $extent]]
}

# Add a buffer at a location that drives the given pins from a new net
proc tree_buffer {master name location driver_net loads type} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType $type
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  return $buffer
}

# Take the buffers of the given name off a net and drive their loads from the net itself
proc absorb_buffers {net pattern} {
  set block [ord::get_db_block]
  set removed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match $pattern [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "Took $removed buffers off [$net getName]"
}

# Buffer a high-fanout net as a tree of clusters
# Each level groups the pins below it by bisection into clusters of at most 8 within the given
# extent, with a buffer at each cluster's middle, until the driver sees 8 loads or fewer. The
# clusters of one level are alike in size and span, so the leaves arrive at about one time.
proc build_cluster_tree {net prefix leaf_master upper_master} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  set buffers 0
  set extent [dbu 60]
  while {[llength $loads] > 8} {
    set master [expr {$level == 0 ? $leaf_master : $upper_master}]
    set inputs {}
    set index 0
    foreach group [split_groups $loads $extent] {
      set buffer [tree_buffer $master "${prefix}_${level}_$index" [sink_centroid $group] $net $group SIGNAL]
      lappend inputs [$buffer findITerm A]
      incr index
    }
    incr buffers $index
    puts "Level $level of [$net getName]: $index buffers"
    set loads $inputs
    set extent [expr {$extent * 2}]
    incr level
  }
  return $buffers
}

# Taps of the core clock trunk
# One tap sits at each channel mouth, inside the column, and one in the middle of each unit
# region. Each register and clock gate joins its nearest tap.
proc clock_taps {} {
  set block [ord::get_db_block]
  set inset [dbu $::env(CLOCK_TAP_INSET)]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {g_half\[(\d)\]\.g_slot\[(\d)\]\.u_(ref|search)\.u_macro$} $name -> half slot side]} {
      set box [$inst getBBox]
      if {$side eq "ref"} {
        set top($half,$slot) [$box yMin]
      } else {
        set bottom($half,$slot) [$box yMax]
      }
    }
  }
  set taps {}
  foreach key [lsort [array names top]] {
    lassign [split $key ,] half slot
    set x [expr {$half == 0 ? [dbu $::env(COLUMN_X1)] + $inset : [dbu $::env(COLUMN_X2)] - $inset}]
    set y [expr {($top($key) + $bottom($key)) / 2}]
    dict set taps mouth_${half}_$slot [list $x $y]
  }
  dict for {name boxes} [region_boxes] {
    lassign [lindex $boxes 0] x1 y1 x2 y2
    dict set taps $name [list [dbu [expr {($x1 + $x2) / 2.0}]] [dbu [expr {($y1 + $y2) / 2.0}]]]
  }
  return $taps
}

# The boxes of the SRAMs, 1 um inside their edges
# An SRAM's pins lie within 0.26 um of its edge, so a path that ends on a pin does not count as
# crossing its SRAM.
proc macro_boxes {} {
  set boxes {}
  set inset [dbu 1]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
        [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
    }
  }
  return $boxes
}

# Whether a horizontal or vertical segment crosses a box
proc segment_crosses {x1 y1 x2 y2 box} {
  lassign $box bx1 by1 bx2 by2
  return [expr {min($x1, $x2) < $bx2 && max($x1, $x2) > $bx1 && min($y1, $y2) < $by2 && max($y1, $y2) > $by1}]
}

# 1 if one of the two L-shaped paths between two points crosses none of the boxes
proc l_path_clear {x1 y1 x2 y2 boxes} {
  foreach corner [list [list $x1 $y2] [list $x2 $y1]] {
    lassign $corner cx cy
    set clear 1
    foreach box $boxes {
      if {[segment_crosses $x1 $y1 $cx $cy $box] || [segment_crosses $cx $cy $x2 $y2 $box]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return 1
    }
  }
  return 0
}

# Build the core clock trunk
# The root buffer sits at the clock pin. It drives two spine buffers in the column, which drive
# the taps of the channel mouths and the normalizer's region, and a south spine buffer, which
# drives the taps of the south regions.
# The tool builds the local trees below the taps. The trunk nets keep a rule of double width and
# spacing.
proc build_clock_trunk {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm core_clk] getNet]
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }

  # Join each sink to its nearest tap that it reaches without crossing an SRAM
  # By distance alone, registers in the west stack's lowest channel joined the south-west tap
  # below the lowest SRAM, and the tap's tree ran a clock net across that SRAM, where the
  # detailed router left it over the SRAM's supply stripes (run R6: 9 of its 18 markers). A
  # sink reaches a tap if one of the two L-shaped paths between them crosses no SRAM; a sink
  # that reaches none joins its nearest tap.
  set taps [clock_taps]
  set boxes [macro_boxes]
  set members {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_reached 0
    foreach {name location} $taps {
      lassign $location tap_x tap_y
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      set reached [l_path_clear $x $y $tap_x $tap_y $boxes]
      if {$best eq "" || $reached > $best_reached || ($reached == $best_reached && $distance < $best_distance)} {
        set best $name
        set best_distance $distance
        set best_reached $reached
      }
    }
    dict lappend members $best $iterm
  }

  # Place the tap buffers among their sinks
  set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set north_inputs {}
  set south_inputs {}
  set tap_nets {}
  dict for {name iterms} $members {
    set buffer [tree_buffer sg13g2_buf_16 clkbuf_tap_$name [sink_centroid $iterms] $port_net $iterms CLOCK]
    lappend tap_nets [[$buffer findITerm X] getNet]
    if {[string match south_* $name]} {
      lappend south_inputs [$buffer findITerm A]
    } else {
      lappend north_inputs [$buffer findITerm A]
    }
    puts [format "Tap %s: %d sinks" $name [llength $iterms]]
  }

  # Place the spine buffers and the root
  # The column's taps share two spine buffers, split at the middle tap, since one buffer on the
  # whole spine took 0.44 ns in run H1.
  set ordered {}
  foreach iterm $north_inputs {
    lappend ordered [list [lindex [[$iterm getInst] getLocation] 1] $iterm]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set half [expr {[llength $ordered] / 2}]
  set spines {}
  foreach name {low high} part [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]] {
    set inputs {}
    set sum_y 0
    foreach item $part {
      lappend inputs [lindex $item 1]
      incr sum_y [lindex $item 0]
    }
    set location [list $pin_x [expr {$sum_y / [llength $part]}]]
    lappend spines [tree_buffer sg13g2_buf_16 clkbuf_spine_$name $location $port_net $inputs CLOCK]
  }
  set south_y [dbu [expr {$::env(SOUTH_REGION_TOP) / 2.0}]]
  lappend spines [tree_buffer sg13g2_buf_16 clkbuf_spine_south [list $pin_x $south_y] $port_net $south_inputs CLOCK]
  set root [tree_buffer sg13g2_buf_16 clkbuf_root [list $pin_x [dbu 4]] $port_net \
    [lmap spine $spines {$spine findITerm A}] CLOCK]

  # Repeat the long branches of the trunk
  set trunk_buffers [concat [list $root] $spines]
  set repeaters {}
  foreach buffer $trunk_buffers {
    lappend repeaters {*}[repeat_branches $buffer [dbu $::env(CLOCK_REPEATER_PITCH)]]
  }
  puts "Put [llength $repeaters] repeaters on the trunk"

  # Give the trunk nets their rule
  create_ndr -name clock_trunk -spacing {Metal4:Metal5 *2} -width {Metal4:Metal5 *2}
  foreach buffer [concat $trunk_buffers $repeaters] {
    assign_ndr -ndr clock_trunk -net [[[$buffer findITerm X] getNet] getName]
  }
  return $tap_nets
}

# Points at even steps along one L-shaped path between two locations
# The path runs vertically first, or horizontally first where vertical_first is 0. There are
# count points, with count + 1 equal steps between the ends.
proc path_points {from to count vertical_first} {
  lassign $from x1 y1
  lassign $to x2 y2
  set dx [expr {abs($x2 - $x1)}]
  set dy [expr {abs($y2 - $y1)}]
  set sx [expr {$x2 >= $x1 ? 1 : -1}]
  set sy [expr {$y2 >= $y1 ? 1 : -1}]
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set d [expr {($dx + $dy) * $k / ($count + 1)}]
    if {$vertical_first} {
      if {$d <= $dy} {
        lappend points [list $x1 [expr {$y1 + $sy * $d}]]
      } else {
        lappend points [list [expr {$x1 + $sx * ($d - $dy)}] $y2]
      }
    } else {
      if {$d <= $dx} {
        lappend points [list [expr {$x1 + $sx * $d}] $y1]
      } else {
        lappend points [list $x2 [expr {$y1 + $sy * ($d - $dx)}]]
      }
    }
  }
  return $points
}

# Count the points that lie inside a macro with its halo, where no repeater can stand
proc points_in_macros {points} {
  set halo [dbu $::env(MACRO_HALO)]
  set count 0
  foreach point $points {
    lassign $point x y
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo &&
          $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        incr count
        break
      }
    }
  }
  return $count
}

# Repeat each long branch of a trunk buffer
# A branch longer than the pitch gets a chain of repeaters at even steps along an L-shaped path
# to its load, on whichever of the two paths keeps more of them out of the macros. Without
# repeaters the router took the trunk's nets around the dense column: in run J1 the root net had
# 3,270 um of wire for 1,123 um of distance and gave the spine buffers 1.28 to 1.35 ns, against a
# placement estimate a nanosecond shorter, by which the branches had been balanced.
proc repeat_branches {buffer pitch} {
  set net [[$buffer findITerm X] getNet]
  set from [$buffer getLocation]
  set repeaters {}
  set branch 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set to [[$iterm getInst] getLocation]
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set count [expr {int(ceil(double($length) / $pitch)) - 1}]
    if {$count < 1} continue
    set vertical [path_points $from $to $count 1]
    set horizontal [path_points $from $to $count 0]
    set points [expr {[points_in_macros $horizontal] < [points_in_macros $vertical] ? $horizontal : $vertical}]
    set driver_net $net
    set step 0
    set chain {}
    foreach point $points {
      set name "clkbuf_repeat_[$buffer getName]_${branch}_$step"
      set repeater [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_16] $name]
      $repeater setLocation {*}$point
      $repeater setPlacementStatus PLACED
      [$repeater findITerm A] connect $driver_net
      set driver_net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
      $driver_net setSigType CLOCK
      [$repeater findITerm X] connect $driver_net
      lappend chain $repeater
      incr step
    }
    $iterm disconnect
    $iterm connect $driver_net
    lappend repeaters {*}$chain
    puts [format "Branch %s to %s: %.0f um, %d repeaters" [$buffer getName] [[$iterm getInst] getName] \
      [microns $length] [llength $chain]]
    incr branch
  }
  return $repeaters
}
