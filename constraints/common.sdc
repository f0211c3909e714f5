set core_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# core clock
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ring clock
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# triangle stream
set_input_delay {*}$core_outside -max 450 [get_ports {tri_valid tri_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {tri_valid tri_data[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports tri_ready]
set_output_delay {*}$core_outside -min 0 [get_ports tri_ready]

# quad descriptor
set_input_delay {*}$core_outside -max 360 [get_ports quad_ready]
set_input_delay {*}$core_outside -min 0 [get_ports quad_ready]
set_output_delay {*}$core_outside -max 360 [get_ports {quad_valid quad_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {quad_valid quad_data[*]}]

# varying
set_output_delay {*}$core_outside -max 360 [get_ports {vary_valid vary_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {vary_valid vary_data[*]}]

# configuration ring
set_input_delay {*}$ring_outside -max 1600 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 1600 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# resets
# both resets are asynchronous to every clock and enter only through tsi_reset_sync, so the path to its
# first stage is bounded to one core period instead of being timed against a clock edge
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# a synchronizer has no hold relation to an asynchronous pin
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# the clocks are asynchronous, and every crossing goes through tsi_sync or holds its data stable under a
# synchronized handshake, so the paths are bounded to one core period to keep the data ahead of its qualifier
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# memories
# the fakeram views are typical only, so their delays and checks are scaled by the kit's own ratio
# between corners, with the 5% variation on top and at least 10% each way. Without a role, in the
# flow's session with both corners, the worse of the slow and fast values applies.
set role typical
if {[info exists ::SIGNOFF_ROLE]} {
  set role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
} elseif {[sta::multi_scene]} {
  set role both
}
set memory_derate [dict get {
  slow    {early 0.90 late 1.62 setup 1.54 hold 1.54}
  typical {early 0.90 late 1.10 setup 1.00 hold 1.00}
  fast    {early 0.65 late 1.10 setup 1.00 hold 1.00}
  both    {early 0.65 late 1.62 setup 1.54 hold 1.54}
} $role]
set memories [get_lib_cells */fakeram7_*]
set_timing_derate -early -cell_delay [dict get $memory_derate early] $memories
set_timing_derate -late -cell_delay [dict get $memory_derate late] $memories
set_timing_derate -late -cell_check [dict get $memory_derate setup] $memories
set_timing_derate -early -cell_check [dict get $memory_derate hold] $memories
