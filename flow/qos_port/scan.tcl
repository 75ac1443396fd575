# Four chains on link_clk, from scan_in[3:0] to scan_out[3:0].
set ::scan_chains {link_clk {0 1 2 3}}
set ::scan_by_branch 1
source [file join [file dirname [info script]] .. scan_stitch.tcl]

source [file join [file dirname [info script]] .. port_buffers.tcl]
