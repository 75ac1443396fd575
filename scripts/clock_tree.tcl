# LIMITS
# Each can be overridden from the environment.
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
if {$corner ni {slow fast}} {
  puts "FAIL clock: unknown corner $corner"
  exit 1
}

# The partition's west ports keep 0.1 ns of their budget as margin for the
# offset between the spine's registers and the partition's own, so no level
# and no pair of levels may spread its flops' clock wider than that.
set skew_limit_ps [setting CLOCK_SKEW_LIMIT_PS 100]

# The insertion bounds are the specification's, derived from the trunk's
# stages, the partition's buffer and own tree, the tap trees' skew and the
# gated branches. The top's own flops are also reported against the aim of
# releases 1.0, 1.1 and 1.3, which bounds nothing.
set insertion_limit_ps [setting CLOCK_INSERTION_LIMIT_PS [dict get {slow 600 fast 360} $corner]]
set top_insertion_aim_ps [dict get {slow 540 fast 330} $corner]

# DESIGN
# One corner a session, functional mode, extracted wires. The partition alone
# is timed from its own clock pin. The flat design links every partition copy, so that
# the partitions' flops are seen from the top's pin.
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CLOCK_PORT_NETLIST)
if {$level eq "port"} {
  link_design qos_port
  read_spef $::env(CLOCK_PORT_SPEF)
} else {
  read_verilog $::env(CLOCK_TOP_NETLIST)
  link_design qos_regulator
  read_spef $::env(CLOCK_TOP_SPEF)
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq "qos_port"} {
      read_spef -path [get_name $inst] $::env(CLOCK_PORT_SPEF)
    }
  }
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# ARRIVALS
# Flops only: the macros' clock pins are hung on the tree on purpose at their
# own depth and are timed by the sign-off.
set arrivals [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(SDF|DFF)} $cell]} continue
    set path [get_full_name $pin]
    set group top
    if {[regexp {^u_port\d+/} $path]} {
      set group partition
    }
    dict lappend arrivals $name,$group [get_property $pin arrival_max_rise]
  }
}

set failures 0
set results [open $::env(CLOCK_OUT) w]
proc judge {name value limit text} {
  global failures results
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  global corner
  puts [format "%s %s at %s: %s, limit %s ps" $verdict $name $corner $text $limit]
  puts $results [format "%s %.1f %s" $name $value $verdict]
  if {$verdict ne "PASS"} {
    incr failures
  }
}
proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

if {![dict size $arrivals]} {
  puts "FAIL clock: no flop reached by a clock"
  exit 1
}

if {$level eq "port"} {
  lassign [spread [dict get $arrivals link_clk,top]] early late
  judge partition_insertion_ps $late $insertion_limit_ps \
    [format "%.1f to %.1f ps from the partition's link_clk pin" $early $late]
  judge partition_skew_ps [expr {$late - $early}] $skew_limit_ps \
    [format "%.1f ps over %d flops" [expr {$late - $early}] [llength [dict get $arrivals link_clk,top]]]
} else {
  foreach clock {link_clk hclk} {
    if {![dict exists $arrivals $clock,top]} {
      puts "FAIL clock: no top flop on $clock"
      exit 1
    }
    lassign [spread [dict get $arrivals $clock,top]] early late
    judge top_${clock}_insertion_ps $late $insertion_limit_ps \
      [format "%.1f to %.1f ps at the top's own flops" $early $late]
    puts [format "AIM top_%s_insertion_ps at %s: %.1f ps against %s ps, %s" $clock $corner $late \
      $top_insertion_aim_ps [expr {$late <= $top_insertion_aim_ps ? "met" : "missed"}]]
    judge top_${clock}_skew_ps [expr {$late - $early}] $skew_limit_ps \
      [format "%.1f ps over %d flops" [expr {$late - $early}] [llength [dict get $arrivals $clock,top]]]
  }

  # Across levels, the partitions' flops count from the top's pin, and the
  # skew spans every link_clk flop of the chip.
  if {![dict exists $arrivals link_clk,partition]} {
    puts "FAIL clock: no partition flop reached from the top"
    exit 1
  }
  lassign [spread [dict get $arrivals link_clk,partition]] early late
  judge chip_partition_insertion_ps $late $insertion_limit_ps \
    [format "%.1f to %.1f ps at the partitions' flops from the top's link_clk pin" $early $late]
  lassign [spread [concat [dict get $arrivals link_clk,top] [dict get $arrivals link_clk,partition]]] early late
  judge chip_link_clk_skew_ps [expr {$late - $early}] $skew_limit_ps \
    [format "%.1f ps between every link_clk flop of both levels" [expr {$late - $early}]]
}

puts $results complete
close $results
if {$failures} {
  exit 1
}
