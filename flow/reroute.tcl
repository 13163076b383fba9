# Route again the nets of the last routing's markers
# The detailed router leaves a short where a net's guides cross an SRAM on a layer that the SRAM
# obstructs: the global router, short of room in a channel or in the column, takes a few nets
# straight across an SRAM, through gcells that have no capacity on that layer, and the detailed
# router can then only cross the SRAM's obstruction and supply stripes on Metal4. This stage
# reads the marker report of the stage before (REROUTE_INPUT, a routed stage), takes out the
# wires of every signal net that a marker names, shorts and spacing alike, and routes those nets
# globally around the wires that stay, as a repair round routes the nets that it touched
# (flow/round.tcl). REROUTE_STAGE names this stage (reroute1 and reroute2 after the first and
# the second repair rounds, reroute after the third); its detailed routing is the next stage (flow/round_route.tcl with
# ROUND set to that name).
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/round.tcl
set input $::env(REROUTE_INPUT)
set stage $::env(REROUTE_STAGE)
open_round $input $stage

# The signal nets named by the markers
# A marker's sources read "srcs: net:NAME net:VSS" or "srcs: obstruction:  net:NAME".
set markers 0
set marker_nets [dict create]
set report [open $project_root/build/$input/drc.rpt r]
while {[gets $report line] >= 0} {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  incr markers
  foreach source [regexp -all -inline {net:\S+} $sources] {
    set name [string range $source 4 end]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [$::block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "A marker names net $name, which the database does not hold"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set marker_nets [$net getName] $net
  }
}
close $report
puts "Markers in build/$input/drc.rpt: $markers, on [dict size $marker_nets] signal nets"
foreach name [dict keys $marker_nets] {
  puts "  $name"
}

# Route those nets as the touched nets of a round
proc touched_nets {} {
  return $::marker_nets
}
route_touched_nets $stage
save_stage $stage
