# PIN PLACEMENT
# West edge: each partition's network ports and scan chains at the partition's
# own height, north to south in the order of the list below. The AHB port,
# clocks, resets, scan enable and the top's own chains sit beside the two
# middle partitions. East edge: each link port in line with the partition pin
# that it feeds or is fed by.
set block [ord::get_db_block]
set die_ux [ord::dbu_to_microns [[$block getDieArea] xMax]]

proc bit_name {base index} {
  return "$base\[$index\]"
}

set spans {}
foreach inst [$block getInsts] {
  if {[regexp {^u_port(\d)$} [$inst getName] -> index]} {
    set box [$inst getBBox]
    dict set spans $index [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}

# Ports of partition p, in order.
proc west_ports {p} {
  set ports [list [bit_name net_req_valid $p] [bit_name net_req_ready $p]]
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend ports [bit_name net_req_desc [expr {128 * $p + $bit}]]
  }
  lappend ports [bit_name net_cpl_valid $p] [bit_name net_cpl_ready $p]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend ports [bit_name net_cpl_data [expr {32 * $p + $bit}]]
  }
  for {set chain 0} {$chain < 4} {incr chain} {
    lappend ports [bit_name scan_in [expr {4 * $p + $chain}]] [bit_name scan_out [expr {4 * $p + $chain}]]
  }
  return $ports
}

set shared {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(ahb_|hclk|hresetn|link_clk|link_rst_n|scan_en)} $name]} {
    lappend shared $name
  }
}
set shared [lsort -dictionary $shared]
for {set chain 32} {$chain < 48} {incr chain} {
  lappend shared [bit_name scan_in $chain] [bit_name scan_out $chain]
}
set half [expr {[llength $shared] / 2}]

# M4 tracks, 48 nm apart, spread evenly over a span.
proc place_span {ports x bottom top} {
  set pitch 0.048
  set offset 0.012
  set step [expr {int(floor(($top - $bottom) / $pitch)) / [llength $ports]}]
  if {$step < 2} {
    utl::error FLW 942 "[llength $ports] pins do not fit between $bottom and $top um."
  }
  set track [expr {int(floor(($top - $offset) / $pitch))}]
  foreach port $ports {
    place_pin -pin_name $port -layer M4 -location [list $x [expr {$offset + $track * $pitch}]] \
      -force_to_die_boundary
    incr track -$step
  }
}

for {set p 0} {$p < 8} {incr p} {
  lassign [dict get $spans $p] bottom top
  set ports [west_ports $p]
  if {$p == 4} {
    set ports [concat $ports [lrange $shared 0 $half-1]]
  } elseif {$p == 3} {
    set ports [concat $ports [lrange $shared $half end]]
  }
  place_span $ports 0 [expr {$bottom + 1.0}] [expr {$top - 1.0}]
}

# Each link port takes the height of the partition pin on its net.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^link_(req|cpl)_} $name]} continue
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp {^u_port\d$} [[$iterm getInst] getName]]} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    utl::error FLW 943 "Link port $name does not reach a partition pin."
  }
  lassign [$target getAvgXY] found x y
  place_pin -pin_name $name -layer M4 -location [list $die_ux [ord::dbu_to_microns $y]] \
    -force_to_die_boundary
}
