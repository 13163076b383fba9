# Global placement
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/channels.tcl
source [file dirname [info script]]/regions.tcl
source [file dirname [info script]]/trees.tcl
open_stage grid

# Place each channel's own cells and the mouth buffers by script (flow/channels.tcl)
place_channels

# Route on Metal2 to Metal5 only
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place, with each unit in its planned region if UNIT_REGIONS is set (flow/regions.tcl)
# The placer weights the nets of the worst paths: at the routing stage's global route of trial
# T1 this took the total negative slack from -239 to -125 ns and the wire from 6.40 to 5.87 m
# against the same flow placed without it (run N3's stages).
if {$::env(UNIT_REGIONS)} {
  place_unit_regions $::env(PLACE_DENSITY)
} else {
  global_placement -density $::env(PLACE_DENSITY) -timing_driven
}
release_channels
pull_trunk_drivers

# Buffer the synchronized core reset as a tree of clusters (flow/trees.tcl)
# The tree's buffers at each level are alike, so its leaves see the reset at about one time, and
# the synchronizer, placed among all its loads, sits near the column's centre.
# Its mouth buffers go, since the tree's own clusters keep each channel's loads together.
set reset_net [[ord::get_db_block] findNet core_reset_n]
absorb_buffers $reset_net channel_buffer_*
build_cluster_tree $reset_net reset_tree sg13g2_buf_2 sg13g2_buf_8

# Move the core reset synchronizer to the middle of the tree's top level
set loads {}
foreach iterm [$reset_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set middle [sink_centroid $loads]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_core_reset_sync.* [$inst getName]]} {
    $inst setLocation {*}$middle
  }
}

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
region_label_cells
region_report
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage global_place
