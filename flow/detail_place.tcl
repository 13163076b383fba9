# Detailed placement and setup repair
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/repair.tcl
open_stage global_place

# Legalize
detailed_placement
optimize_mirroring
connect_supplies

# Repair setup at the slow corner
# Buffer removal stays off, since it would take out the channel mouth buffers (flow/channels.tcl).
# The kit's own slew limit allows over 2 ns, which leaves slow edges on long nets, so repair to 0.6 ns.
set_max_transition 0.6 [current_design]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate*}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_buffer_removal -skip_pin_swap -repair_tns 50 -max_passes 200

# Remove chains of single-fanout buffers (flow/repair.tcl)
remove_buffer_chains

# Legalize the repaired cells
detailed_placement
connect_supplies

# Resize what legalization cost and legalize again
# Legalizing the repair in the dense column moved cells far enough to lose up to 0.8 ns, and a
# repair by sizing alone moves few cells the second time.
estimate_parasitics -placement
repair_timing -setup -skip_buffering -skip_buffer_removal -skip_pin_swap -repair_tns 50 -max_passes 100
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
