set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set tolerance $::env(VIEWS_TOLERANCE_PS)
set label "$level $corner"

proc fail {message} {
  global label
  puts "FAIL views $label: $message"
  exit 1
}

# INPUTS
set names {VIEWS_LIBS VIEWS_LIB VIEWS_SDC VIEWS_PORT_NETLIST VIEWS_PORT_SPEF VIEWS_DIR VIEWS_OUT}
if {$level eq "qos_regulator"} {
  lappend names VIEWS_TOP_NETLIST VIEWS_TOP_SPEF
}
foreach name $names {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set files [concat $::env(VIEWS_LIBS) [list $::env(VIEWS_LIB) $::env(VIEWS_SDC) $::env(VIEWS_PORT_NETLIST) \
  $::env(VIEWS_PORT_SPEF)]]
if {$level eq "qos_regulator"} {
  lappend files $::env(VIEWS_TOP_NETLIST) $::env(VIEWS_TOP_SPEF)
}
foreach path $files {
  if {![file readable $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
}
if {![string is double -strict $tolerance] || $tolerance <= 0} {
  fail "tolerance '$tolerance' is not a positive number of ps"
}
file mkdir $::env(VIEWS_DIR)
sta::set_thread_count [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 1}]

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# CONSTRAINTS
# Both timings take the view's own constraints with propagated clocks, so
# every time counts from the edge at the clock port. With an ideal clock the
# timer would take the view's clock tree path off its arcs. The uncertainty is set to
# zero after reading them: the arcs hold none, and the requirements then read
# as the arcs do. Inputs are driven and outputs loaded as in the committed
# budgets, so that the pin capacitance and the slew and load axes of the arcs
# are exercised too.
proc apply_constraints {} {
  read_sdc $::env(VIEWS_SDC)
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells -quiet */fakeregfile_128x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells -quiet */fakeregfile_128x64]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  if {[llength [all_clocks]] > 1} {
    set groups {}
    foreach clock [all_clocks] {
      lappend groups -group $clock
    }
    set_clock_groups -asynchronous {*}$groups
  }
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [data_inputs]
  set_load 10 [all_outputs]
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return $ports
}

proc data_inputs {} {
  set clocks [clock_ports]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} {
      lappend inputs $port
    }
  }
  return $inputs
}

# PORT MEASURES
# One pass a clock, with every port at 0 ps against it and the clocks
# asynchronous, so a port shows finite slack only to its own clock. A port
# with no path to or from a clock is left out on both sides.

# The slack of a port with no path reads INF or, at times, exactly zero, so
# a zero is confirmed by a path search.
proc slack_of {port min_max} {
  set value [get_property $port slack_$min_max]
  if {$value eq "INF" || $value eq "-INF"} {
    return ""
  }
  if {![string is double -strict $value]} {
    fail "slack '$value' of [get_full_name $port] is not a number"
  }
  if {$value == 0.0} {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $port -path_delay $min_max]
    if {![llength $paths]} {
      return ""
    }
    set value [[lindex $paths 0] slack]
  }
  return $value
}

proc measure {} {
  set results [dict create]
  set inputs [data_inputs]
  set outputs [all_outputs]

  # A path from an input straight to an output would enter both ports'
  # figures, so it is timed on its own, as the delay from the one port to
  # the other against a virtual clock, and cut before the ports' figures are
  # read. The paths come worst first, so the first of each pair is its
  # figure. Against the design's own clocks the timer crashed on such a path
  # in the top's view.
  set through 0
  create_clock -name through -period 10000
  set_input_delay 0 -clock through $inputs
  set_output_delay 0 -clock through $outputs
  foreach min_max {max min} {
    set check [expr {$min_max eq "max" ? "late" : "early"}]
    foreach path_end [find_timing_paths -from $inputs -to $outputs -path_delay $min_max \
        -group_path_count 1000 -endpoint_path_count 1000] {
      set start [get_full_name [get_property $path_end startpoint]]
      set end [get_full_name [get_property $path_end endpoint]]
      set key "$start>$end through $check"
      if {![dict exists $results $key]} {
        dict set results $key [expr {1e12 * [$path_end data_arrival_time]}]
        incr through
      }
    }
  }
  unset_input_delay -clock through $inputs
  unset_output_delay -clock through $outputs
  delete_clock [get_clocks through]
  if {$through} {
    set_false_path -from $inputs -to $outputs
  }

  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs

    sta::find_requireds
    foreach port $inputs {
      set setup [slack_of $port max]
      set hold [slack_of $port min]
      if {$setup ne ""} {
        dict set results "[get_full_name $port] $clock_name setup" [expr {$period - $setup}]
      }
      if {$hold ne ""} {
        dict set results "[get_full_name $port] $clock_name hold" [expr {-$hold}]
      }
    }
    foreach port $outputs {
      set setup [slack_of $port max]
      set hold [slack_of $port min]
      if {$setup ne ""} {
        dict set results "[get_full_name $port] $clock_name late" [expr {$period - $setup}]
      }
      if {$hold ne ""} {
        dict set results "[get_full_name $port] $clock_name early" $hold
      }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
  }
  return $results
}

proc port_names {} {
  set names {}
  foreach port [get_ports *] {
    lappend names [get_full_name $port]
  }
  return [lsort $names]
}

# VIEW ALONE
# One instance of the view's cell, each pin on a top port of its own name.
# The view is linked before any netlist is read, because a netlist module of
# the same name would take the instance's place.
read_liberty $::env(VIEWS_LIB)
set view_cell [get_lib_cells -quiet */$level]
if {[llength $view_cell] != 1} {
  fail "[llength $view_cell] cells named $level after reading $::env(VIEWS_LIB), 1 expected"
}
set view_library [get_name [$view_cell liberty_library]]
if {$view_library ne "${level}_$corner"} {
  fail "$::env(VIEWS_LIB) holds library $view_library, not ${level}_$corner"
}

set ports {}
set iterator [$view_cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set direction [get_property $port direction]
  if {$direction in {power ground}} continue
  if {$direction ni {input output}} {
    fail "pin [get_name $port] of the view is $direction"
  }
  set range ""
  if {[$port has_members]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [get_name [$members next]]
      if {![regexp {\[(\d+)\]$} $member -> index]} {
        fail "bus member $member of the view has no index"
      }
      lappend indices $index
    }
    $members finish
    set indices [lsort -integer $indices]
    if {[lindex $indices end] - [lindex $indices 0] + 1 != [llength $indices]} {
      fail "bus [get_name $port] of the view has gaps"
    }
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  lappend ports [list [get_name $port] $direction $range]
}
$iterator finish

set wrapper [file join $::env(VIEWS_DIR) ${level}_${corner}_view.v]
set file [open $wrapper w]
puts $file "module ${level}_view ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction range
  puts $file "  $direction $range$name;"
}
puts $file "  $level u_view ([join [lmap port $ports {format .%s(%s) [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design ${level}_view
if {[get_name [[get_cells u_view] liberty_cell]] ne $level} {
  fail "the wrapper's instance is not linked to the view"
}
apply_constraints
set view [measure]
set view_ports [port_names]

# FLAT
sta::clear_sta
read_verilog $::env(VIEWS_PORT_NETLIST)
if {$level eq "qos_port"} {
  link_design qos_port
  read_spef $::env(VIEWS_PORT_SPEF)
} else {
  read_verilog $::env(VIEWS_TOP_NETLIST)
  link_design qos_regulator
  set copies {}
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq "qos_port"} {
      if {[$inst liberty_cell] ne "NULL" && [$inst liberty_cell] ne ""} {
        fail "[get_full_name $inst] is linked to a Liberty cell, not to the partition's netlist"
      }
      lappend copies [get_full_name $inst]
    }
  }
  if {[llength $copies] != 8} {
    fail "[llength $copies] partition instances linked, 8 expected"
  }
  read_spef $::env(VIEWS_TOP_SPEF)
  foreach copy [lsort $copies] {
    read_spef -path $copy $::env(VIEWS_PORT_SPEF)
  }
}
if {[llength [get_cells -hierarchical *]] < 1000} {
  fail "the flat design has only [llength [get_cells -hierarchical *]] instances"
}

# Every driver with a load must have its wires, or the flat times would be
# too short. Drivers without a load and tie cells carry no timing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no parasitic annotation summary"
}
set unannotated {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  set pattern $name
  if {![string match {*\\\[*} $name]} {
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  }
  set pin [get_pins -quiet $pattern]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pattern]
  }
  # A bit of a bus port is found by its bus name. One that reaches no cell
  # has no wire, so the extraction writes no net for it.
  if {$pin eq "" && [set port [get_ports -quiet $name]] ne ""} {
    if {![llength [get_fanout -from $port -flat -endpoints_only]]} continue
    set pin $port
  }
  if {$pin eq ""} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} continue
  if {[get_ports -quiet $pattern] eq "" && [regexp {^TIE} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend unannotated $name
}
puts "flat: $listed unannotated drivers, [llength $unannotated] of them with loads, $partial partially annotated"
if {[llength $unannotated] || $partial} {
  fail "[llength $unannotated] drivers with loads and $partial partially annotated drivers in the flat design,\
    such as [lrange $unannotated 0 4]"
}

apply_constraints
set flat [measure]
set flat_ports [port_names]

# COMPARE
# The optimism of a figure is the slack that the view promises beyond flat
# timing: a smaller setup or hold requirement, a shorter late or a longer
# early clock-to-output.
if {$flat_ports ne $view_ports} {
  set missing {}
  foreach name $flat_ports {
    if {$name ni $view_ports} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $view_ports {
    if {$name ni $flat_ports} {
      lappend extra $name
    }
  }
  fail "ports differ: [llength $missing] only in the netlist ([lrange $missing 0 4]),\
    [llength $extra] only in the view ([lrange $extra 0 4])"
}

set unmatched {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $view]]] {
  if {![dict exists $flat $key] || ![dict exists $view $key]} {
    lappend unmatched "$key ([expr {[dict exists $flat $key] ? "flat" : "view"}] only)"
  }
}
if {[llength $unmatched]} {
  fail "[llength $unmatched] figures timed on one side only, such as [lrange $unmatched 0 3]"
}

proc port_group {name} {
  if {[string match *>* $name]} {
    return through
  }
  if {[regexp {^(net_req|net_cpl|link_req|link_cpl|ahb|scan|req_in|cpl_out|ctl|ts)_} $name -> group]} {
    return $group
  }
  if {$name in {link_rst_n hresetn}} {
    return reset
  }
  return other
}

set table [open $::env(VIEWS_OUT) w]
puts $table [format "%-24s %-9s %-6s %9s %9s %9s" port clock check flat_ps view_ps optimism]
set worst [dict create]
set failures {}
foreach key [lsort -dictionary [dict keys $flat]] {
  lassign $key name clock check
  set flat_ps [dict get $flat $key]
  set view_ps [dict get $view $key]
  set optimism [expr {$check eq "early" ? $view_ps - $flat_ps : $flat_ps - $view_ps}]
  puts $table [format "%-24s %-9s %-6s %9.1f %9.1f %+9.1f" $name $clock $check $flat_ps $view_ps $optimism]

  set group_key "[port_group $name] $check"
  if {![dict exists $worst $group_key count]} {
    dict set worst $group_key [dict create count 0 largest 0.0 port "" optimistic -1e30 optimistic_port ""]
  }
  dict set worst $group_key count [expr {[dict get $worst $group_key count] + 1}]
  if {abs($optimism) > abs([dict get $worst $group_key largest])} {
    dict set worst $group_key largest $optimism
    dict set worst $group_key port $name
  }
  if {$optimism > [dict get $worst $group_key optimistic]} {
    dict set worst $group_key optimistic $optimism
    dict set worst $group_key optimistic_port $name
  }
  if {$optimism > $tolerance} {
    lappend failures [list $optimism $name $check $flat_ps $view_ps]
  }
}
puts $table complete
close $table

# SUMMARY
puts [format "%-8s %-6s %6s %10s %-24s %12s" group check ports "largest" "at port" "optimistic"]
foreach group_key [lsort [dict keys $worst]] {
  lassign $group_key group check
  set entry [dict get $worst $group_key]
  puts [format "%-8s %-6s %6d %+10.1f %-24s %+12.1f" $group $check [dict get $entry count] \
    [dict get $entry largest] [dict get $entry port] [dict get $entry optimistic]]
}

if {[llength $failures]} {
  set failures [lsort -real -decreasing -index 0 $failures]
  lassign [lindex $failures 0] optimism name check flat_ps view_ps
  puts [format "FAIL views %s: %d figures optimistic beyond %.1f ps, worst %s %s by %+.1f ps (flat %.1f, view %.1f)" \
    $label [llength $failures] $tolerance $name $check $optimism $flat_ps $view_ps]
  exit 1
}
set largest 0.0
dict for {group_key entry} $worst {
  set largest [expr {max($largest, [dict get $entry optimistic])}]
}
puts [format "PASS views %s: %d figures, none optimistic beyond %.1f ps (largest %+.1f ps)" \
  $label [dict size $flat] $tolerance $largest]
