# Detailed placement and setup repair
source [file dirname [info script]]/load.tcl
open_stage global_place

# Legalize
detailed_placement
optimize_mirroring
connect_supplies

# Repair setup at the slow corner
# The kit's own slew limit allows over 2 ns, which leaves slow edges on long nets, so repair to 0.6 ns.
set_max_transition 0.6 [current_design]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate*}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap -repair_tns 50 -max_passes 200

# Remove chains of single-fanout buffers
# repair_timing can leave strings of rebuffer cells on a side path that only add delay.
set chain {}
foreach inst [get_cells -quiet rebuffer*] {
  set output_net [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  set loads [get_pins -quiet -of_objects $output_net -filter "direction == input"]
  if {[llength $loads] != 1} {
    continue
  }
  set load_cell [get_cells -of_objects $loads]
  if {[string match rebuffer* [get_full_name $load_cell]]} {
    lappend chain [get_full_name $inst]
  }
}
puts "Removing [llength $chain] chained buffers"
if {[llength $chain] > 0} {
  remove_buffers {*}$chain
  estimate_parasitics -placement
  repair_timing -setup -skip_pin_swap -skip_buffering -repair_tns 50 -max_passes 100
}

# Legalize the repaired cells
detailed_placement
connect_supplies
check_placement -verbose

# Report
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage place
