# Repair helpers

# Remove chains of single-fanout rebuffer cells and repair again without buffering
# repair_timing can leave strings of rebuffer cells on a side path that only add delay.
proc remove_buffer_chains {} {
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
    repair_timing -setup -skip_buffer_removal -skip_pin_swap -skip_buffering -repair_tns 50 -max_passes 100
  }
}

# Repair hold in mode func with scan enable free, then in mode scan_shift
# Shift paths from each Q to the next SCD exist only with scan_en high, so they get hold repair
# in the first pass. In scan shift the two clocks come from one tester clock, so the paths
# between them are timed for hold there, which mode func leaves out as asynchronous; the second
# pass reads that mode's constraints over the functional ones and lifts the functional
# exceptions between the clocks. The functional constraints are read again at the end.
proc repair_hold_both_modes {} {
  global project_root
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
  read_sdc $project_root/constraints/bpt_scan_shift.sdc
  foreach {from to} {fab_clk core_clk core_clk fab_clk} {
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
  }
  report_worst_slack -min
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
  unset_case_analysis [get_ports core_rst_n]
  unset_case_analysis [get_ports fab_rst_n]
  read_sdc $project_root/constraints/bpt_func.sdc
  report_worst_slack -min
}
