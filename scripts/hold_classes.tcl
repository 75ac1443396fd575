# Each hold buffer is counted in one class, from the start and end points of
# the paths through it. A buffer with no start or no end point, or one whose
# paths fit no class, fails the run. The classes are tried in this order, so
# that a link input into a partition counts as an input port.
set classes {input_ports partition_in partition_out scan_shift register_to_register other}

set level $::env(HOLD_LEVEL)
foreach name {HOLD_NETLIST HOLD_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL hold: $name is not set"
    exit 1
  }
}
foreach lib [concat $::env(HOLD_LIBS) [list $::env(HOLD_NETLIST)]] {
  if {![file readable $lib]} {
    puts "FAIL hold: $lib is missing"
    exit 1
  }
}

# DESIGN
# The top links each partition as its timing view, so a partition pin is a
# start or end point of the top's paths.
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HOLD_NETLIST)
if {$level eq "port"} {
  link_design qos_port
} else {
  link_design qos_regulator
}

# HOLD CELLS
# The buffers that hold repair inserted, and every cell of the kit's hold
# buffers HB1xp67 to HB4xp67, which repair also makes of port and input
# buffers by resizing them.
set buffers {}
set is_hold [dict create]
set inserted 0
set area 0.0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[regexp {^hold\d+$} $name] || [regexp {^HB\dxp67_} $master]} {
    lappend buffers $cell
    dict set is_hold $name 1
    if {[regexp {^hold\d+$} $name]} {
      incr inserted
    }
    set area [expr {$area + [get_property [lindex [get_lib_cells */$master] 0] area]}]
  }
}

# START AND END POINTS
# A pin that leads nowhere comes back as its own start or end point. It is a
# gate's pin, not a register's or a port's, and is left out.
proc point_kind {pin direction} {
  if {[$pin is_top_level_port]} {
    return $direction
  }
  set cell [get_property [$pin instance] ref_name]
  set port [get_property [$pin liberty_port] name]
  if {$cell eq "qos_port"} {
    return partition
  }
  if {[regexp {^fakeregfile} $cell]} {
    return macro
  }
  if {[regexp {^(SDF|DFF|ICG)} $cell]} {
    switch -- $port {
      SI {return scan_in}
      SE {return scan_enable}
      default {return register}
    }
  }
  return cell
}

proc kinds {pins direction} {
  set found {}
  foreach pin $pins {
    set kind [point_kind $pin $direction]
    if {$kind ne "cell" && $kind ni $found} {
      lappend found $kind
    }
  }
  return [lsort $found]
}

# An input port's group is its prefix: the network and link ports by
# direction, the AHB port and scan.
set groups {net_req net_cpl link_req link_cpl ahb scan other}

proc port_group {pins} {
  foreach pin $pins {
    if {![$pin is_top_level_port]} continue
    if {[regexp {^(net_req|net_cpl|link_req|link_cpl|ahb|scan)_} [get_full_name $pin] -> group]} {
      return $group
    }
    return other
  }
  return other
}

# The chain's head is the first hold buffer after the path's last gate.
proc chain_head {cell} {
  while 1 {
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    set driver ""
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver [$pin instance]
      }
    }
    if {$driver eq "" || ![dict exists $::is_hold [get_full_name $driver]]} {
      return $cell
    }
    set cell $driver
  }
}

set counts [dict create]
foreach class $classes {
  dict set counts $class 0
}
set group_counts [dict create]
foreach group $groups {
  dict set group_counts $group 0
}
set group_of [dict create]
set pairs [dict create]
set starts_of [dict create]
set unclassified 0
set cell_classes {}
foreach cell $buffers {
  set name [get_full_name $cell]
  set head [get_full_name [chain_head $cell]]
  if {![dict exists $starts_of $head]} {
    dict set starts_of $head [kinds [get_fanin -to [get_pins $head/A] -startpoints_only -flat] input]
  }
  set starts [dict get $starts_of $head]
  set ends [kinds [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] output]
  if {![llength $starts] || ![llength $ends]} {
    puts "FAIL hold: $name has no [expr {[llength $starts] ? "end" : "start"}] point"
    incr unclassified
    continue
  }

  if {"input" in $starts} {
    set class input_ports
    if {![dict exists $group_of $head]} {
      dict set group_of $head [port_group [get_fanin -to [get_pins $head/A] -startpoints_only -flat]]
    }
    dict incr group_counts [dict get $group_of $head]
  } elseif {"partition" in $ends} {
    set class partition_in
  } elseif {"partition" in $starts} {
    set class partition_out
  } elseif {"scan_in" in $ends} {
    set class scan_shift
  } elseif {$starts eq "register" && $ends eq "register"} {
    set class register_to_register
  } else {
    set class other
  }
  dict incr counts $class
  lappend cell_classes [list $name $class]
  dict incr pairs "[join $starts +] -> [join $ends +]"
}

# RESULTS
set results [open $::env(HOLD_OUT) w]
puts $results "level $level"
puts $results "hold_buffers [llength $buffers]"
puts $results "hold_inserted $inserted"
puts $results "hold_resized [expr {[llength $buffers] - $inserted}]"
puts $results [format "hold_area_um2 %.2f" $area]
foreach class $classes {
  puts $results [format "%-22s %6d" $class [dict get $counts $class]]
}
foreach group $groups {
  puts $results [format "input_ports.%-10s %6d" $group [dict get $group_counts $group]]
}
foreach pair [lsort [dict keys $pairs]] {
  puts $results [format "path %-40s %6d" $pair [dict get $pairs $pair]]
}
foreach entry $cell_classes {
  puts $results "cell [join $entry]"
}
if {$unclassified} {
  puts $results "unclassified $unclassified"
  close $results
  puts "FAIL hold: $unclassified of [llength $buffers] hold buffers unclassified on $level"
  exit 1
}
puts $results complete
close $results

puts "hold buffers on $level: [llength $buffers] ($inserted inserted, [format %.1f $area] um2)"
foreach class $classes {
  puts [format "  %-22s %6d" $class [dict get $counts $class]]
}
foreach group $groups {
  puts [format "    %-20s %6d" $group [dict get $group_counts $group]]
}
