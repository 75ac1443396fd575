# CHAIN LENGTHS
# The stitching reports give each chain's length. Their sum must equal the
# scan flops in the netlists, because a flop left off every chain would go
# unseen by the shift test. The top's netlist is optional.
lassign $argv port_netlist port_report top_netlist top_report

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Spare flops (spare_N_flop) stand outside the chains by design.
proc scan_flops {netlist} {
  set text [read_file $netlist]
  set flops [regexp -all -line {^\s*SDFH\w+\s} $text]
  set spares [regexp -all -line {^\s*SDFH\w+\s+spare_\d+_flop\s} $text]
  return [expr {$flops - $spares}]
}

proc chains {report} {
  set found {}
  foreach {line chain length} [regexp -all -inline -line {^chain (\d+) clock \S+ length (\d+) } [read_file $report]] {
    dict set found $chain $length
  }
  if {![dict size $found]} {
    puts stderr "no chains in $report"
    exit 1
  }
  return $found
}

set port_chains [chains $port_report]
set port_flops [scan_flops $port_netlist]
set lengths {}
if {$top_netlist eq ""} {
  set lengths $port_chains
  set flops $port_flops
} else {
  set copies [regexp -all -line {^\s*qos_port\s+(u_port\d+)\s} [read_file $top_netlist]]
  set chains_per_copy [dict size $port_chains]
  for {set copy 0} {$copy < $copies} {incr copy} {
    dict for {chain length} $port_chains {
      dict set lengths [expr {$copy * $chains_per_copy + $chain}] $length
    }
  }
  dict for {chain length} [chains $top_report] {
    if {[dict exists $lengths $chain]} {
      puts stderr "chain $chain is both a partition chain and a top chain"
      exit 1
    }
    dict set lengths $chain $length
  }
  set flops [expr {$copies * $port_flops + [scan_flops $top_netlist]}]
}

set total [tcl::mathop::+ {*}[dict values $lengths]]
if {$total != $flops} {
  puts stderr "the chains hold $total flops, the netlists $flops scan flops"
  exit 1
}
dict for {chain length} $lengths {
  puts "$chain $length"
}
