# Design checks of the placed design
source [file dirname [info script]]/load.tcl
set mode $::env(MODE)
read_views
read_db $project_root/build/place/bpt.odb
set block [ord::get_db_block]
set failures 0

# Fail on a query that matches nothing
# Each object query of the SDC is wrapped, so that a name which matches nothing stops the check
# instead of leaving a warning.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {![llength $found] && [lsearch -exact $args -quiet] < 0} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
puts "Reading constraints/bpt_$mode.sdc"
if {[catch {read_sdc $project_root/constraints/bpt_$mode.sdc} message]} {
  puts "FAIL: $message"
  incr failures
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ""
  rename ::checked_$command ::$command
}

# Check for unconstrained endpoints, unclocked registers and loops
puts "Running check_setup in mode $mode"
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set report $project_root/build/check/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
set file [open $report]
set lines [split [string trim [read $file]] "\n"]
close $file

# Accept an endpoint that only a set_max_delay bounds
# OpenSTA lists a synchronizer input fed straight from an asynchronous port as unconstrained,
# although its max-delay path is timed, so each listed endpoint is searched for a timed path.
set problems {}
foreach line $lines {
  set pin [string trim $line]
  if {[string match "  *" $line] && [llength [get_pins -quiet $pin]]} {
    if {[llength [find_timing_paths -to [get_pins $pin] -path_delay max]]} {
      puts "bounded by set_max_delay only: $pin"
      continue
    }
  }
  if {[string match "Warning: There are * unconstrained endpoints." $line]} continue
  lappend problems $line
}
if {[llength $problems]} {
  puts [join $problems "\n"]
  puts "FAIL: check_setup found problems in mode $mode"
  incr failures
}

# Check the macros
# Every SRAM must lie inside the core, on the manufacturing grid, fixed and apart from the others.
puts "Checking macros"
set core [$block getCoreArea]
set grid [dbu 0.005]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL: macro $name lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "FAIL: macro $name is off the manufacturing grid"
    incr failures
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL: macro $name is not fixed"
    incr failures
  }
  foreach other $macros {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      puts "FAIL: macro $name overlaps $other_name"
      incr failures
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "Checked [llength $macros] macros"

# Check the supplies
# Every supply pin must sit on its net, and each net must reach every instance from its taps.
puts "Checking supply connections"
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
if {$open_pins} {
  puts "FAIL: $open_pins supply pins are unconnected"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $project_root/build/check/power_grid_$net.rpt} message]} {
    puts "FAIL: check_power_grid on $net: $message"
    incr failures
  }
}

# Verdict
if {$failures} {
  puts "FAIL: $failures checks failed in mode $mode"
  exit 1
}
puts "PASS: all checks in mode $mode"
