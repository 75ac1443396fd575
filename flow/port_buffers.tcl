# PORT BUFFERS
# Every port must meet exactly one buffer. The placer's port buffering passes
# by ports that were tied or shared at the time, and the scan stitch wires
# scan inputs straight to flops, so those get a buffer here. Timing repair
# later rebuilds cones of logic and can hang gates on a port's own net, so the
# nets between ports and their buffers are then kept as they are. Clock ports
# stay free for the tree, and unread inputs get nothing.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc is_buffer {iterm} {
  regexp {^BUF} [[[$iterm getInst] getMaster] getName]
}

set ports {}
set master ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  lappend ports $bterm
  set iterms [$net getITerms]
  if {$master eq "" && [llength $iterms] == 1 && [is_buffer [lindex $iterms 0]]} {
    set master [[[lindex $iterms 0] getInst] getMaster]
  }
}

set added 0
foreach bterm $ports {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![is_buffer [lindex $iterms 0]]} {
    set buffer [odb::dbInst_create $block $master "port_buffer_$added"]
    set inner [odb::dbNet_create $block "port_net_$added"]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm $iterms {
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      # A net keeps the name of the port it was made for. Once that port
      # moves to its buffer, the netlist would join the two by name, so the
      # driving side gets a name of its own.
      if {[$net getName] eq [$bterm getName]} {
        $net rename "port_source_$added"
      }
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
      set net $inner
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "Port [$bterm getName] gets port_buffer_$added."
    incr added
  }
  $net setDoNotTouch 1
}
puts "Port buffers added: $added, port nets kept: [llength $ports]"

# INPUT BUFFERS AT THEIR PINS
# The buffer of each input on the sides in INPUT_BUFFER_SIDES stands at its
# pin, so that the wire inside the level is driven by the buffer. A timing
# view gives the outside driver that wire only as pin capacitance, and where
# buffers stood 55 to 83 um inside, the views of both levels read hold up to
# 9 ps (partition) and 16 ps (top) better than flat timing (release 1.2).
# Detailed placement makes them legal.
set die [$block getDieArea]
set moved 0
foreach bterm $ports {
  if {[$bterm getIoType] ne "INPUT"} continue
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side south
  }
  if {$side ni $::env(INPUT_BUFFER_SIDES)} continue
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "Input buffers placed at their pins: $moved"
