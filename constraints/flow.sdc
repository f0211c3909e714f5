create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] scan_ports.sdc]

# scan enable
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.4 * $core_period}] [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
