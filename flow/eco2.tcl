# Second round of the routing repair, on the routed wires of the first
# The first round (flow/eco.tcl) routes the whole block again, which moves nets that it never
# timed. This round keeps every wire that it does not need to change: it reads sign-off's
# extraction of the first round's routed database, repairs on it, legalizes only the cells that
# it adds or resizes, takes out the wires of the nets that it touched, and routes those nets
# globally around the wires that stay. Their detailed routing is the next stage
# (flow/round_route.tcl).
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/round.tcl
source [file dirname [info script]]/diodes.tcl
open_round reroute1_route eco2

# Sign-off's extraction of the routed database (flow/round.tcl)
# Nothing below estimates the whole block again, since that would replace the extraction of the
# nets that stay.
read_input_parasitics eco2_input
puts "Before the second round:"
report_corners

# Every cell's master, place and status, and every signal net's pins (flow/round.tcl)
record_design

# Later SRAM clocks
# The tree stage hangs each SRAM's clock pins on a buffer of its own (clkbuf_sram_*) at the
# earlier latency of its tap's tree, for the hold of the SRAM inputs (flow/cts.tcl). On the routed
# block that left the SRAM clocks 2.1 ns before the strip reader's registers, and the paths from
# those registers into the SRAMs' control inputs the worst of the block (run L4: -2.01 ns, which
# a third repair round left at -2.09). Each of those buffers becomes a delay cell; the hold
# repair below then buffers the SRAM inputs that this makes too early (run L6, as a third round:
# -1.46 ns at sign-off, hold met). The swapped cells count as resized, so they are legalized and
# their nets routed again.
set delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd3_1] 0]
set sram_drivers {}
foreach pin [get_pins -hierarchical */A_CLK] {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1 || ![string match clkbuf_sram_* [get_full_name [get_cells -of_objects $driver]]]} {
    error "[get_full_name $pin] is not driven by one SRAM clock buffer"
  }
  lappend sram_drivers [get_full_name [get_cells -of_objects $driver]]
}
set sram_drivers [lsort -unique $sram_drivers]
if {[llength $sram_drivers] != 14} {
  error "found [llength $sram_drivers] SRAM clock buffers, expected 14"
}
foreach name $sram_drivers {
  replace_cell [get_cells $name] $delay_cell
}
puts "Made [llength $sram_drivers] SRAM clock buffers delay cells"
read_input_parasitics eco2_input
puts "After the SRAM clock change:"
report_corners

# Buffers where sign-off's extraction finds a wire too slow or too loaded
# repair_design models a net by its placement, and so misses the nets whose routed wire is far
# longer: on run L4, 143 SRAM data and test inputs over the slew limit (up to 1.93 ns against
# 0.595 ns), each on a channel net that a mouth buffer drives to two SRAMs' pins 80 um apart over
# 1,400 to 2,500 um of routed wire for a placement length of 600 to 760 um, and SRAM outputs and
# registers over the capacitance limit. Each such net is split where its extracted wire is read:
# a net with an SRAM input over the slew limit gets a buffer at the middle of its SRAM pins, which
# then drives those pins and their antenna diodes, so the long wire ends at one cell input
# instead; on any other net over a limit the driver moves to a new net that drives a buffer
# beside it, and the buffer drives the net, so that the net keeps its extracted wire. The checks
# are read at the slow corner, where the limits bind. On the first round's routed block (runs L4
# and M1) this took the slew misses on the extraction from 181 to 2 and the capacitance misses
# from 22 to 0 before the repair below (M1 gave 159 and 19 after it), with the same worst setup.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -scenes slow
  set text [sta::redirect_string_end]
  set violators {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line in {"max slew" "max capacitance"}} continue
    if {[regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line] || [regexp {^-+$} $line]} continue
    if {[regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> inst_name pin_name]} {
      lappend violators [list $inst_name $pin_name]
      continue
    }
    error "unparsed line of the electrical report: $line"
  }
  return $violators
}

proc split_net {net loads master name location} {
  global block
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set branch [odb::dbNet_create $block "${name}_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

set sram_load_nets {}
set port_nets {}
set driver_nets {}
set unsplit {}
foreach violator [electrical_violators] {
  lassign $violator inst_name pin_name
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $inst_name]
  }
  if {$inst eq "NULL"} {
    error "no instance $inst_name in the database"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no connected pin $pin_name on $inst_name"
  }
  set net [$iterm getNet]
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    lappend unsplit "$inst_name/$pin_name"
  } elseif {[$iterm isInputSignal] && [[$inst getMaster] isBlock]} {
    dict set sram_load_nets [$net getName] $net
  } elseif {[$net getFirstOutput] eq "NULL"} {
    dict set port_nets [$net getName] $net
  } else {
    dict set driver_nets [$net getName] $net
  }
}
set um [dbu 1]
set split_sram 0
dict for {name net} $sram_load_nets {
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend loads $iterm
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$spread > 200 * $um} {
    error "the SRAM pins of $name spread over [microns $spread] um, too far for one buffer"
  }
  set middle_x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
  set middle_y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
  set middle [list $middle_x $middle_y]
  # The antenna diodes beside those pins go with them
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $middle_x) + abs($y - $middle_y) < 60 * $um} {
      lappend loads $iterm
    }
  }
  split_net $net $loads [[ord::get_db] findMaster sg13g2_buf_4] sram_input_$split_sram $middle
  incr split_sram
}
set split_driver 0
dict for {name net} $driver_nets {
  if {[dict exists $sram_load_nets $name]} continue
  set driver [$net getFirstOutput]
  if {[llength [$net getBTerms]] > 0} {
    lappend unsplit "[[$driver getInst] getName]/[[$driver getMTerm] getName] (drives a port)"
    continue
  }
  lassign [$driver getAvgXY] found x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] driver_split_${split_driver}_buffer]
  set branch [odb::dbNet_create $block driver_split_${split_driver}_net]
  $driver disconnect
  $driver connect $branch
  [$buffer findITerm A] connect $branch
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr split_driver
}

# An input port's buffer beside its port
# On run L4 the buffer of scan_in[6] stood beside its chain's head, 1,000 um from the port on the
# south edge, and the port drove 3,684 um of routed wire to it (2.82 ns at its input against
# 2.51 ns). The one buffer that a port over a limit drives moves beside the port, with the
# antenna diodes on the net, and becomes an sg13g2_buf_8, which then drives the long wire.
set moved_port_buffers 0
set core [$block getCoreArea]
dict for {name net} $port_nets {
  set buffers {}
  set diodes {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "sg13g2_antennanp"} {
      lappend diodes [$iterm getInst]
    } elseif {[string match sg13g2_buf_* [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
      lappend buffers [$iterm getInst]
    } else {
      lappend buffers ""
    }
  }
  if {[llength $buffers] != 1 || [lindex $buffers 0] eq "" || [llength [$net getBTerms]] != 1} {
    lappend unsplit "port net $name"
    continue
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $um)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10 * $um)}]
  set buffer [lindex $buffers 0]
  $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
  foreach inst [concat [list $buffer] $diodes] {
    $inst setLocation $x $y
  }
  puts "Moved [$buffer getName] beside port [[lindex [$net getBTerms] 0] getName]"
  incr moved_port_buffers
}

# A buffer for the far sinks of a clock net
# Sign-off reads register clock pins at the typical corner against 150 ps. The first round sizes up
# the drivers of slow clock pins (flow/eco.tcl), but a leaf driver is already the largest buffer
# where its registers lie far from it: on run L4, 11 pins over the limit (worst 221 ps), five
# strip-reader registers 300 to 400 um from their sg13g2_buf_16, and estimator registers. This
# round holds the slow and fast corners, where the worst pin read 272 ps (1.23 times the typical),
# so each register clock pin over 0.17 ns at the slow corner (about 0.138 ns typical) moves, with
# the antenna diodes beside it, to a buffer at the middle of its group of slow pins on that net;
# the timing and hold repair below see the later clock of those registers.
set slow_clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 0.17} continue
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend slow_clock_pins [[$iterm getNet] getName] $iterm
}
set sram_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend sram_boxes [list [expr {[$box xMin] + 10 * $um}] [expr {[$box yMin] + 10 * $um}] \
    [expr {[$box xMax] - 10 * $um}] [expr {[$box yMax] - 10 * $um}]]
}
set split_clock 0
dict for {name sinks} $slow_clock_pins {
  set net [$block findNet $name]
  # Pins within 100 um of a group's first pin share its buffer
  set groups {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] seed_x seed_y members
      if {abs($x - $seed_x) + abs($y - $seed_y) <= 100 * $um} {
        lset groups $index [list $seed_x $seed_y [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  foreach group $groups {
    set members [lindex $group 2]
    set xs {}
    set ys {}
    foreach iterm $members {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set middle_x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
    set middle_y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $middle_x) + abs($y - $middle_y) < 60 * $um} {
        lappend members $iterm
      }
    }
    # A group beyond an SRAM from its driver keeps its wire
    # This round's global route guides a net across an SRAM, where no vertical wire passes, and
    # the detailed router then runs it into the SRAM's supply pins: on run M4 the strip reader's
    # clock leaves to registers south of the west stack gave 61 Metal4 shorts and DRC markers.
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set low_x [expr {min($driver_x, $middle_x)}]
    set high_x [expr {max($driver_x, $middle_x)}]
    set low_y [expr {min($driver_y, $middle_y)}]
    set high_y [expr {max($driver_y, $middle_y)}]
    set beyond 0
    foreach box $sram_boxes {
      lassign $box x1 y1 x2 y2
      if {$low_x < $x2 && $high_x > $x1 && $low_y < $y2 && $high_y > $y1} {
        set beyond 1
      }
    }
    if {$beyond} {
      lappend unsplit "[llength [lindex $group 2]] clock pins of $name beyond an SRAM"
      continue
    }
    split_net $net $members [[ord::get_db] findMaster sg13g2_buf_8] clock_split_$split_clock [list $middle_x $middle_y]
    [$block findNet clock_split_${split_clock}_net] setSigType CLOCK
    incr split_clock
  }
}

connect_supplies
puts "Buffered $split_sram nets at their SRAM inputs, $split_driver at their drivers and\
  $split_clock groups of far clock sinks, moved $moved_port_buffers port buffers; left [llength $unsplit]: [join $unsplit {, }]"
read_input_parasitics eco2_input
puts "After the buffers for long wires:"
report_corners

# Repair slew, capacitance and fanout with the scan enable free, then setup (flow/round.tcl)
repair_electrical_and_setup

# Remove chains of single-fanout rebuffer cells with the extraction kept (flow/round.tcl)
remove_rebuffer_chains

# Hold in both modes (flow/repair.tcl)
repair_hold_both_modes
puts "After the timing repair:"
report_corners

# Antenna diodes for the SRAM pins' new nets (flow/diodes.tcl); legalize only what repair added,
# resized or moved, take out the wires of every touched net and route those nets globally around
# the wires that stay (flow/round.tcl)
protect_sram_pins eco2_diode
legalize_changed
route_touched_nets eco2
save_stage eco2
