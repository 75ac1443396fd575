# Fifteen chains on link_clk, scan_in[46:32] to scan_out[46:32], and one on
# hclk, scan_in[47] to scan_out[47]. Chains 0 to 31 run inside the partitions.
set ::scan_chains {link_clk {32 33 34 35 36 37 38 39 40 41 42 43 44 45 46} hclk {47}}
set ::scan_by_branch 1
source [file join [file dirname [info script]] .. scan_stitch.tcl]

source [file join [file dirname [info script]] .. port_buffers.tcl]
