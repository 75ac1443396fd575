# SCAN PORTS
# Chains 0 to 46 shift on link_clk and chain 47 on hclk.
set link_scan_in {}
set link_scan_out {}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend link_scan_in [get_ports "scan_in\[$chain\]"]
  lappend link_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$link -max $link_scan_budget $link_scan_in
set_input_delay {*}$link -min 0 $link_scan_in
set_output_delay {*}$link -max $link_scan_budget $link_scan_out
set_output_delay {*}$link -min 0 $link_scan_out
set_input_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_in[47]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_out[47]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[47]}]
