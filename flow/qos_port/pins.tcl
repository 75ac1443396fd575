# PIN ORDER
# West edge, north to south: descriptors from the crossbar, completions to the
# merge, control port, timestamp, scan, then clock and reset. East edge, north
# to south: issued descriptors, then link completions. Bits of a bus run in
# ascending order. Pins stay above the macro row, beside the logic.
set west_order {
  req_in_valid req_in_ready req_in_desc
  cpl_out_valid cpl_out_ready cpl_out_data
  ctl_req_valid ctl_req_write ctl_req_addr ctl_req_wdata ctl_rsp_valid ctl_rsp_rdata
  ts_value
  scan_en scan_in scan_out
  link_clk link_rst_n
}
set east_order {
  link_req_valid link_req_ready link_req_desc link_req_tag
  link_cpl_valid link_cpl_ready link_cpl_data
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_ux [ord::dbu_to_microns [$die xMax]]
set core_uy [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set macro_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}

proc ordered_ports {order} {
  set ports {}
  foreach base $order {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list -1 $name]
      } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> stem index] && $stem eq $base} {
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} {
      utl::error FLW 910 "No port matches $base."
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

# M4 carries the pins, on its 48 nm tracks. Each edge spreads its pins evenly
# from 1 um below the top of the core down to 3 um above the macro row.
proc place_edge {ports x top bottom} {
  set track_offset 0.012
  set track_pitch 0.048
  set tracks [expr {int(floor(($top - $bottom) / $track_pitch))}]
  set step [expr {$tracks / [llength $ports]}]
  if {$step < 2} {
    utl::error FLW 911 "[llength $ports] pins do not fit between $bottom and $top um."
  }
  set first [expr {int(floor(($top - $track_offset) / $track_pitch))}]
  set index 0
  foreach port $ports {
    set y [expr {$track_offset + ($first - $index * $step) * $track_pitch}]
    place_pin -pin_name $port -layer M4 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

set west_ports [ordered_ports $west_order]
set east_ports [ordered_ports $east_order]
set placed [concat $west_ports $east_ports]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    utl::error FLW 912 "Port [$bterm getName] has no place in the pin order."
  }
}

set top [expr {$core_uy - 1.0}]
set bottom [expr {$macro_top + 3.0}]
place_edge $west_ports 0 $top $bottom
place_edge $east_ports $die_ux $top $bottom
