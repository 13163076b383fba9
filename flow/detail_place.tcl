# Detailed placement
source [file dirname [info script]]/load.tcl
open_stage global_place

# Legalize
detailed_placement
optimize_mirroring
connect_supplies
check_placement -verbose

# Report
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage place
