# Global placement
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/channels.tcl
open_stage grid

# Place each channel's own cells and the mouth buffers by script (flow/channels.tcl)
place_channels

# Route on Metal2 to Metal5 only
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place
global_placement -density $::env(PLACE_DENSITY)
release_channels
pull_trunk_drivers

# Give each constant input its own tie cell beside it
# Synthesis drives every constant 1 in the block from one tie cell, whose net then crosses the
# die to the SRAMs' delay and byte-mask pins and breaks the slew limit.
foreach {cell port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set lib_cell [lindex [get_lib_cells $cell] 0]
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}

# Buffer the ports and repair slew, capacitance and fanout
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
estimate_parasitics -placement
buffer_ports
repair_design
connect_supplies

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage global_place
