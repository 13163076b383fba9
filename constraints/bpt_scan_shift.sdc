# Scan shift mode constraints

# Test controls
# Hold every chain in shift with the reset bypass on, as the tester does during a load.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Resets
# The tester holds both resets released while it shifts, so no flop is cleared mid-load.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports fab_rst_n]

# Shift clocks
# The tester drives both clock pins from one 25 MHz shift clock, so the two are timed together
# here and the lock-up latch between the domains is checked.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fab_clk -period 40.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Electrical limits
set_max_fanout 8 [current_design]

# Port drivers and loads
# The same drive-4 buffers and 10 fF loads as in mode func.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set fab_arrival [at_mean_arrival fab_clk]

# Scan ports
# The tester gets 40% of the shift period on each side.
set_input_delay {*}$core_arrival -max 16.0 [get_ports scan_in[*]]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$core_arrival -max 16.0 [get_ports scan_out[*]]
set_output_delay {*}$core_arrival -min 0.0 [get_ports scan_out[*]]

# Functional ports of the core domain
# These keep a budget in shift too, so that no port is left untimed.
set core_inputs [get_ports {pix_valid pix_data[*] pix_tag[*] dfl_ready}]
set_input_delay {*}$core_arrival -max 16.0 $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set core_outputs [get_ports {pix_ready dfl_valid dfl_data[*]}]
set_output_delay {*}$core_arrival -max 16.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# Functional ports of the fabric domain
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab_arrival -max 16.0 $ahb_inputs
set_input_delay {*}$fab_arrival -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_output_delay {*}$fab_arrival -max 16.0 $ahb_outputs
set_output_delay {*}$fab_arrival -min 0.0 $ahb_outputs
