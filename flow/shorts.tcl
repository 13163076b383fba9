# Route again the nets of the last routing's shorts
# The detailed router leaves a short where a net's guides cross an SRAM on a layer that the SRAM
# obstructs: the global router, short of room in a channel or in the column, takes a few nets
# straight across an SRAM, through gcells that have no capacity on that layer, and the detailed
# router can then only cross the SRAM's obstruction and supply stripes on Metal4. This stage
# reads the marker report of the stage before (SHORTS_INPUT, a routed stage), takes out the wires
# of every signal net that a short names, and routes those nets globally around the wires that
# stay, as a repair round routes the nets that it touched (flow/round.tcl). Their detailed
# routing is the next stage (flow/round_route.tcl with ROUND=shorts).
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/round.tcl
set input $::env(SHORTS_INPUT)
open_round $input shorts

# The signal nets named by the short markers
# A report line reads "srcs: net:NAME net:VSS" or "srcs: obstruction:  net:NAME".
set markers 0
set short_nets [dict create]
set report [open $project_root/build/$input/drc.rpt r]
set type ""
while {[gets $report line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    continue
  }
  if {$type ne "Short" || ![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  incr markers
  foreach source [regexp -all -inline {net:\S+} $sources] {
    set name [string range $source 4 end]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "Short marker names net $name, which the database does not hold"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set short_nets [$net getName] $net
  }
}
close $report
puts "Short markers in build/$input/drc.rpt: $markers, on [dict size $short_nets] signal nets"
foreach name [dict keys $short_nets] {
  puts "  $name"
}

# Route those nets as the touched nets of a round
proc touched_nets {} {
  return $::short_nets
}
route_touched_nets shorts
save_stage shorts
