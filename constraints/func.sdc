create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] scan_ports.sdc]
