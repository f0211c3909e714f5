# chains 0 to 22 shift on clk, chain 23 on ring_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set core_scan [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set ring_scan [expr {0.4 * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_scan [get_ports {scan_in[23]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$ring_outside -max $ring_scan [get_ports {scan_out[23]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[23]}]
