# Channel placement
#
# Each strip pair faces its pins into an 80 um channel. The wrapper logic of the pair belongs in
# that channel, beside the pins, and every bus that serves several pairs should reach a channel
# from its mouth on the center column. Without help the global placer does neither: it fills the
# channels with unrelated logic and pulls the wrapper logic out, so wires cross the SRAMs, where
# only part of Metal4 is free for vertical routing (runs/r05_routing.rst).
#
# place_channels does three things before global placement:
#   1. finds each channel's own cells: the wrapper cells of its two SRAMs, by name, and the
#      combinational cells whose every load is already among them, by connectivity;
#   2. gives each net that enters a channel from outside and also serves other places a branch
#      buffer of its own at the channel's mouth;
#   3. places both kinds by script, fixes them (FIRM) for the global placer, and covers each
#      channel with a soft blockage, so the global placer puts nothing else there.
# release_channels makes the fixed cells movable again for legalization.

proc channel_master_is_sequential {master} {
  return [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]
}

# Pins whose nets belong to the clock trees, which the tree stage builds
proc channel_is_clock_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] in {CLK A_CLK A_BIST_CLK GATE_CLK}}]
}

proc place_channels {} {
  global channel_fixed
  set block [ord::get_db_block]
  set db [ord::get_db]
  set channel_fixed {}

  # Channels from the strip SRAMs
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {u_strip_buffer\.g_half\[(\d)\]\.g_slot\[(\d)\]\.u_(ref|search)\.u_macro$} $name -> half slot side]} {
      set macro($half,$slot,$side) $inst
    }
  }
  set keys {}
  foreach half {0 1} {
    foreach slot {0 1 2} {
      set key $half,$slot
      lappend keys $key
      set ref_box [$macro($key,ref) getBBox]
      set search_box [$macro($key,search) getBBox]
      set x1($key) [$ref_box xMin]
      set x2($key) [$ref_box xMax]
      set y1($key) [$search_box yMax]
      set y2($key) [$ref_box yMin]
      set mouth_x($key) [expr {$half == 0 ? $x2($key) : $x1($key)}]
      set mouth_dir($key) [expr {$half == 0 ? -1 : 1}]
      set prefix($key) "u_strip_buffer.g_half\[$half\].g_slot\[$slot\]."
    }
  }

  # 1. Each channel's own cells: wrapper cells by name, then their combinational fan-in
  array set owner {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach key $keys {
      if {[string first $prefix($key) $name] == 0} {
        set owner($inst) $key
        break
      }
    }
  }
  for {set depth 0} {$depth < 8} {incr depth} {
    set added 0
    foreach inst [$block getInsts] {
      if {[info exists owner($inst)]} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [channel_master_is_sequential $master]} continue
      set key ""
      set loads 0
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { set inside 0; break }
        foreach load [$net getITerms] {
          if {$load eq $iterm} continue
          incr loads
          set load_inst [$load getInst]
          if {![info exists owner($load_inst)]} { set inside 0; break }
          if {$key eq ""} { set key $owner($load_inst) }
          if {$owner($load_inst) ne $key} { set inside 0; break }
        }
        if {!$inside} break
      }
      if {$inside && $loads > 0 && $key ne ""} {
        set owner($inst) $key
        incr added
      }
    }
    if {$added == 0} break
  }
  # Members in the order of their names
  # The array's keys are the database's object handles, whose order changes from run to run, and
  # the relaxation and packing below depend on the order: in one run the global placement of two
  # checkouts of the same flow started 399 um of wire apart.
  foreach key $keys { set members($key) {} }
  set named {}
  foreach inst [array names owner] {
    if {[[$inst getMaster] isBlock]} continue
    lappend named [list [$inst getName] $inst]
  }
  foreach entry [lsort -index 0 $named] {
    set inst [lindex $entry 1]
    lappend members($owner($inst)) $inst
  }

  # 2. Buffers at the mouths
  # Every net that crosses a channel's boundary gets a buffer just outside the channel's mouth:
  # one that drives the channel's own loads of a net from outside, and one that drives the loads
  # outside of a net from inside. Each net then runs either inside one channel or outside all of
  # them, and the router has no reason to cross an SRAM.
  set buffer_master [$db findMaster sg13g2_buf_4]
  set buffers 0
  foreach direction {out in} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND CLOCK}} continue
      set driver_key ""
      set clock 0
      array unset sinks
      foreach iterm [$net getITerms] {
        if {[channel_is_clock_pin $iterm]} { set clock 1; break }
        set inst [$iterm getInst]
        set key [expr {[info exists owner($inst)] ? $owner($inst) : "-"}]
        if {[$iterm isOutputSignal]} {
          set driver_key [expr {$key eq "-" ? "" : $key}]
        } else {
          lappend sinks($key) $iterm
        }
      }
      if {$clock} continue
      if {[llength [$net getBTerms]] > 0} { lappend sinks(-) port }
      set groups {}
      if {$direction eq "out" && $driver_key ne ""} {
        set moved {}
        foreach key [array names sinks] {
          if {$key ne $driver_key} { set moved [concat $moved $sinks($key)] }
        }
        if {[llength $moved] > 0} { lappend groups [list $driver_key $moved] }
      } elseif {$direction eq "in"} {
        foreach key [array names sinks] {
          if {$key ne "-" && $key ne $driver_key} { lappend groups [list $key $sinks($key)] }
        }
      }
      foreach group $groups {
        lassign $group key moved
        if {"port" in $moved} {
          error "channel $key drives the port of net [$net getName] directly"
        }
        set branch [odb::dbNet_create $block "channel_net_$buffers"]
        set buffer [odb::dbInst_create $block $buffer_master "channel_buffer_$buffers"]
        foreach iterm $moved {
          $iterm disconnect
          $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        lappend mouth_buffers($key) $buffer
        # Buffers of one signal in the three channels of a stack share a track name
        set track_name [regsub {g_slot\\?\[\d\\?\]} [string map {\\ ""} [$net getName]] {g_slot}]
        set buffer_track($buffer) $track_name
        set stack_tracks([lindex [split $key ,] 0],$track_name) 1
        incr buffers
      }
    }
  }
  puts "Inserted $buffers buffers at the channel mouths"

  # 3. Place by script
  # Buffers aim at the mouth and wrapper cells where their connections pull them. Both are packed
  # into the channel's rows without overlap, each cell with a gap as wide as itself, so that no
  # part of the channel is denser than half and the global placer sees no overfull bin.
  set um [dbu 1]
  foreach key $keys {
    set middle_x [expr {($x1($key) + $x2($key)) / 2}]
    set middle_y [expr {($y1($key) + $y2($key)) / 2}]
    # Buffers just outside the mouth, in the column, so that the trunks between mouths run in
    # the column and each branch enters its channel straight. The buffers of one signal sit at
    # the same x in all three channels of a stack, and the signals spread across a band of the
    # column, so that each trunk is one straight vertical wire and the trunks do not crowd.
    set half [lindex [split $key ,] 0]
    set names [lsort [lmap entry [array names stack_tracks $half,*] {string range $entry 2 end}]]
    set band [dbu $::env(MOUTH_BAND)]
    set pitch [expr {$band / max(1, [llength $names])}]
    set outward [expr {-$mouth_dir($key)}]
    set edge [expr {$mouth_x($key) + $outward * ([dbu $::env(MACRO_HALO)] + 2 * $um)}]
    set targets {}
    foreach buffer [expr {[info exists mouth_buffers($key)] ? $mouth_buffers($key) : {}}] {
      set slot [lsearch -exact -sorted $names $buffer_track($buffer)]
      lappend targets [list $buffer [expr {$edge + $outward * (4 * $um + $slot * $pitch)}] $middle_y]
    }
    set far [expr {$edge + $outward * ($band + 10 * $um)}]
    set box [list [expr {min($edge, $far)}] [expr {$y1($key) - 60 * $um}] [expr {max($edge, $far)}] [expr {$y2($key) + 60 * $um}]]
    channel_pack $block $targets $box
    set targets {}

    # Relax the wrapper cells toward their connections a few times
    # Cells tied to an SRAM pin move toward it, others start at the channel's middle.
    foreach inst $members($key) {
      set px($inst) $middle_x
      set py($inst) $middle_y
    }
    for {set pass 0} {$pass < 30} {incr pass} {
      foreach inst $members($key) {
        set sx 0.0
        set sy 0.0
        set n 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
          if {[channel_is_clock_pin $iterm]} continue
          if {[llength [$net getITerms]] > 80} continue
          foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[[$other_inst getMaster] isBlock]} {
              lassign [$other getAvgXY] found x y
            } elseif {[info exists px($other_inst)]} {
              set x $px($other_inst)
              set y $py($other_inst)
            } else {
              continue
            }
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr n
          }
        }
        if {$n > 0} {
          set px($inst) [expr {$sx / $n}]
          set py($inst) [expr {$sy / $n}]
        }
      }
    }
    set order {}
    foreach inst $members($key) {
      lappend order [list $px($inst) $inst]
    }
    foreach entry [lsort -real -index 0 $order] {
      set inst [lindex $entry 1]
      lappend targets [list $inst $px($inst) $py($inst)]
    }

    channel_pack $block $targets [list $x1($key) $y1($key) $x2($key) $y2($key)]
    puts "Channel $key: [llength $members($key)] wrapper cells, [expr {[info exists mouth_buffers($key)] ? [llength $mouth_buffers($key)] : 0}] branch buffers"

    # Keep the global placer out of the channel
    set blockage [odb::dbBlockage_create $block $x1($key) $y1($key) $x2($key) $y2($key)]
    $blockage setSoft
  }
}

# Pack cells into the rows inside a box, each near its target and with a gap as wide as itself
proc channel_pack {block targets box} {
  global channel_fixed
  lassign $box bx1 by1 bx2 by2
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $by1 || [$row_box yMax] > $by2} continue
    if {[$row_box xMax] <= $bx1 || [$row_box xMin] >= $bx2} continue
    lappend rows $row
    set used($row) {}
  }
  foreach target $targets {
    lassign $target inst tx ty
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row $rows {
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      set start [$row_box xMin]
      set end [expr {min([$row_box xMax], $bx2)}]
      set dy [expr {abs([$row_box yMin] - $ty)}]
      set previous [expr {max($start, $bx1)}]
      foreach interval [concat $used($row) [list [list $end $end]]] {
        lassign $interval a b
        set low $previous
        set high [expr {$a - 2 * $width}]
        if {$high >= $low} {
          set x [expr {min(max($tx - $width / 2, $low), $high)}]
          set x [expr {$start + int(floor(double($x - $start) / $site)) * $site}]
          if {$x < $low} { set x [expr {$x + $site}] }
          if {$x >= $low && $x + 2 * $width <= $a} {
            set cost [expr {4 * abs($x + $width / 2 - $tx) + $dy}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $row $x]
            }
          }
        }
        set previous [expr {max($previous, $b)}]
      }
    }
    if {$best eq ""} {
      error "no room for [$inst getName] in [microns $bx1] [microns $by1] [microns $bx2] [microns $by2]"
    }
    lassign $best cost row x
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend channel_fixed $inst
    set used($row) [lsort -integer -index 0 [concat $used($row) [list [list $x [expr {$x + 2 * $width}]]]]]
  }
}

# Move the drivers of the stack trunks into the column
# A trunk runs from its driver to the mouth buffers of several channels. When the global placer
# puts the driver beside a stack, for example the capture unit's write register by the pixel
# pins, the trunk would climb over the SRAMs. The driver moves sideways to the column's edge,
# where the trunk can rise between the stacks. Legalization follows.
proc pull_trunk_drivers {} {
  set block [ord::get_db_block]
  set left [dbu [expr {$::env(COLUMN_X1) + 2}]]
  set right [dbu [expr {$::env(COLUMN_X2) - 2}]]
  set moved 0
  foreach buffer [$block getInsts] {
    if {![string match channel_buffer_* [$buffer getName]]} continue
    set net [[$buffer findITerm A] getNet]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[string match channel_buffer_* [[$iterm getInst] getName]]} { incr fanout }
    }
    if {$fanout < 2} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    if {[$box xMin] < $left} {
      $inst setLocation $left [$box yMin]
      incr moved
    } elseif {[$box xMax] > $right} {
      $inst setLocation [expr {$right - [$box getDX]}] [$box yMin]
      incr moved
    }
  }
  puts "Moved $moved trunk drivers into the column"
}

proc release_channels {} {
  global channel_fixed
  foreach inst $channel_fixed {
    $inst setPlacementStatus PLACED
  }
}
