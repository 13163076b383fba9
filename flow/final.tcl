# Final database, DEF and netlist
source [file dirname [info script]]/load.tcl
open_stage antenna_eco_route
set ::clock_tree_built 1
read_sdc $project_root/constraints/bpt_func.sdc

# Check connectivity and supplies
connect_supplies
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Write the views
# The database and the DEF go first, since extract_parasitics drops the router's patches.
save_stage final
write_def $project_root/build/final/bpt.def
write_verilog $project_root/build/final/bpt.v

# Report timing on extracted parasitics
# The extraction reaches the timer only through a SPEF. The one file holds nominal capacitance
# for both corners, where sign-off scales it for each.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $project_root/build/final/bpt.spef
read_spef -corner slow $project_root/build/final/bpt.spef
read_spef -corner fast $project_root/build/final/bpt.spef
report_worst_slack -max
report_worst_slack -min
report_tns
