# Functional mode constraints

# Test controls
# Hold scan and the reset bypass off, since mode func never shifts.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Core clock
create_clock -name core_clk -period 7.299 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Fabric clock
create_clock -name fab_clk -period 13.333 [get_ports fab_clk]
set_clock_uncertainty -setup 0.40 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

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
# Every input, the clocks included, is driven by a drive-4 buffer of the neighbouring block,
# and every output sees about two gate inputs and 100 um of wire in that block.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set fab_arrival [at_mean_arrival fab_clk]

# Pixel input
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_tag[*]}]
set_input_delay {*}$core_arrival -max 2.9 $pixel_inputs
set_input_delay {*}$core_arrival -min 0.0 $pixel_inputs
set_output_delay {*}$core_arrival -max 2.9 [get_ports pix_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports pix_ready]

# Scan ports
# The chains do not shift in this mode, but scan_in still reaches the chain heads and the chain
# tails still drive scan_out, so the ports get the pixel ports' budget of 40% of the period.
set_input_delay {*}$core_arrival -max 2.9 [get_ports scan_in[*]]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$core_arrival -max 2.9 [get_ports scan_out[*]]
set_output_delay {*}$core_arrival -min 0.0 [get_ports scan_out[*]]

# Deflection output
set_input_delay {*}$core_arrival -max 3.65 [get_ports dfl_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports dfl_ready]
set deflection_outputs [get_ports {dfl_valid dfl_data[*]}]
set_output_delay {*}$core_arrival -max 3.65 $deflection_outputs
set_output_delay {*}$core_arrival -min 0.0 $deflection_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab_arrival -max 6.0 $ahb_inputs
set_input_delay {*}$fab_arrival -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_output_delay {*}$fab_arrival -max 6.0 $ahb_outputs
set_output_delay {*}$fab_arrival -min 0.0 $ahb_outputs

# Resets
# The resets are asynchronous and reach only the reset synchronizers, so bound them by the
# period of their own domain and leave out hold, which the synchronizer makes safe.
set_max_delay -ignore_clock_latency 7.299 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 13.333 -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# A fabric reset can clear part of the request bundle just before the core edge that captures
# it. The bridge drops such a write only if the core-side copy of the fabric reset has fallen
# by the next core edge, so that path gets 4 ns, which leaves 3.3 ns of the core period for
# the first stage's setup and settling even when the bundle clears with the reset's own edge.
set_max_delay -ignore_clock_latency 4.0 -from [get_ports fab_rst_n] -to [get_pins u_cdc_bridge.u_fab_reset_sync.stage1*/D]

# Bridge crossings
# The two clocks are asynchronous and meet only in the AHB bridge, whose request and response
# bundles are held stable under a synchronized handshake. Bound every crossing by the period of
# its destination clock so that a bundle settles before its synchronized strobe is seen, and drop
# hold, which has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency 7.299 -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 13.333 -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
