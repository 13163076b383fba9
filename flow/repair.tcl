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
