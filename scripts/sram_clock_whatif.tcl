# Timing-only what-if: SRAM clocks made later by swapping their drivers for delay cells
# NUM_CORES=N openroad -no_init -exit scripts/sram_clock_whatif.tcl
# Reads the final database with sign-off's slow and fast extraction, reports setup, the SRAM read
# paths and hold at the SRAM inputs, then swaps every buffer that drives an SRAM clock pin for
# sg13g2_dlygate4sd3_1 in memory and reports them again. Nothing is legalized, routed or written,
# so the second set of figures is an estimate.
source [file dirname [info script]]/../flow/load.tcl
read_views
read_db $project_root/build/final/bpt.odb
set ::clock_tree_built 1
read_sdc $project_root/constraints/bpt_func.sdc
proc read_signoff_parasitics {} {
  global project_root
  read_spef -corner slow $project_root/build/signoff/bpt/parasitics/slow_1p08V_125C.spef
  read_spef -corner fast $project_root/build/signoff/bpt/parasitics/fast_1p32V_m40C.spef
}
read_signoff_parasitics

# The drivers of the SRAM clock pins
set drivers {}
foreach pin [get_pins -hierarchical */A_CLK] {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  lappend drivers [get_full_name [get_cells -of_objects $driver]]
}
set drivers [lsort -unique $drivers]
if {[llength $drivers] == 0} {
  puts "sram_clock_whatif: FAIL: no SRAM clock pin found"
  exit 1
}
puts "sram_clock_whatif: [llength $drivers] SRAM clock drivers"

proc report_figures {tag} {
  puts "sram_clock_whatif: === $tag"
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -scenes slow -format end -group_path_count 4
  report_checks -path_delay max -scenes slow -from [get_pins -hierarchical */A_DOUT*] -format end -group_path_count 3
  report_checks -path_delay min -scenes fast -to [get_pins -hierarchical */A_*] -format end -group_path_count 3
  report_worst_slack -min
}
report_figures "as routed"
set delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd3_1] 0]
foreach name $drivers {
  replace_cell [get_cells $name] $delay_cell
}
# A swapped cell leaves the estimator's state stale, so the extraction is read again.
read_signoff_parasitics
report_figures "SRAM clock drivers as sg13g2_dlygate4sd3_1"
