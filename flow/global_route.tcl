# Global routing
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/trunk.tcl
source [file dirname [info script]]/diodes.tcl
open_stage cts
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $project_root/constraints/bpt_func.sdc

# Antenna diodes beside the SRAMs' inputs and beside the cell inputs that their outputs drive
# (flow/diodes.tcl)
protect_sram_pins sram_diode

# Size up the weakest drivers of the SRAM inputs
# The repair's fanout trees drive eight SRAM pins from a buffer of the smallest size, since the
# placement estimate saw short wires. The diodes double those nets' loads and the routes in the
# channels run longer: at run J3's global route 1,779 of the 1,976 SRAM pins over their 0.595 ns
# slew limit hung on such a buffer, and with each as sg13g2_buf_2 197 were left.
set sized 0
set strong [$db findMaster sg13g2_buf_4]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {[[$cell getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
      $cell swapMaster $strong
      incr sized
    }
  }
}
puts "Sized up $sized drivers of SRAM inputs to sg13g2_buf_4"
detailed_placement
connect_supplies

# Take the non-default rules off the clock nets
# Where overflow remains after the rip-up iterations, the router drops these rules one net at a
# time and starts its iterations again: in run H1 each of the three trunk nets cost a round of
# about 20 minutes. So the trunk (flow/trees.tcl) also routes at normal width and spacing.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Took the non-default rule off $ndr_nets clock nets"

# Route
# Metal2 carries the cell pins and is reserved most.
# Clock nets route on Metal4 and Metal5 only. On all four layers the router, clearing overflow,
# took them round the column on Metal2 and Metal3: on run R5 the guides of the high spine's net
# were 3,946 um long for 895 um between its pins, the clock edge at the latest register came
# 0.86 ns after a trunk repeater and 0.84 ns after a leaf buffer of the strip reader's tap, and
# register clocks spread from 2.28 to 4.63 ns. With the clock layers set (run R7 against R5 at
# this stage): setup -0.90 against -1.10 ns, hold -0.38 against -1.14 ns, TNS -125 against -144.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Keep vertical wires off the SRAMs
# An SRAM leaves Metal4 free between its supply stripes, but the stripes and the obstructions
# between them leave only a track or two in every 11.24 um: every Metal4 short of run N3 (13 of
# its 17 markers, and one of its two LVS shorts) lay on a wire across an SRAM of the west stack,
# over or beside its stripes. A routing obstruction on Metal4 over each SRAM keeps the detailed
# router and every later round off it. The global router's Metal4 capacity at this stage is the
# same with it (336,635 on runs R3 and R5), so the crossings came from the detailed router or the
# repair rounds' routes of their touched nets. The SRAMs' pins are on Metal2 at their edges, and
# the supply grid is built already. (The router's region adjustment was tried first, at a fifth
# of the capacity, and raised the Metal4 capacity a thousandfold, run R4.)
set metal4 [[$db getTech] findLayer Metal4]
set obstructions 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr obstructions
}
puts "Put $obstructions Metal4 obstructions over the SRAMs"
route_trunk_first $project_root/build/global_route
global_route -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $project_root/build/global_route/congestion.rpt

# No repair on the global routes
# Repair here was tried twice and lost to the routing that follows it: incremental routing of the
# legalized repair had not ended after 45 minutes (runs H3 and H4), and routing the repaired block
# again took overflow from 365 to 1,501 and setup from -1.71 to -4.01 ns (run H5). Setup, slew and
# hold are repaired after the trees on placement parasitics and on the routed database (flow/eco.tcl).

# Check antennas
# Repair waits for detailed routing: repair on the global routes put 124 diodes and 61 jumpers on
# 1,108 nets and had not finished rerouting them after three hours (runs/r08_hold_and_eco.rst).
check_antennas

# Report
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage global_route
