foreach name {NEED_LIBS NEED_NETLIST NEED_SPEF NEED_SDC NEED_CLASSES NEED_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL hold need: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(NEED_LIBS) [list $::env(NEED_NETLIST) $::env(NEED_SPEF) $::env(NEED_CLASSES)]] {
  if {![file readable $path]} {
    puts "FAIL hold need: $path is missing"
    exit 1
  }
}

foreach lib $::env(NEED_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NEED_NETLIST)
link_design $::env(NEED_DESIGN)
read_spef $::env(NEED_SPEF)
set ::clock_tree_built 1
read_sdc $::env(NEED_SDC)
set_propagated_clock [all_clocks]

# SLACK WITHOUT EACH CELL
# A cell's need is the worst hold slack through its output less its own
# delay: what hold would read if that cell alone were a wire. Cells of one
# chain are judged one by one, so the count of cells not needed is an upper
# bound on what could go.
set file [open $::env(NEED_CLASSES)]
set names {}
foreach line [split [read $file] \n] {
  if {[regexp {^cell (\S+) (\S+)$} $line -> name class]} {
    lappend names $name
  }
}
close $file

set out [open $::env(NEED_OUT) w]
set unread 0
foreach name $names {
  set output [get_pins $name/Y]
  set slack [get_property $output slack_min]
  set delay ""
  foreach edge [get_timing_edges -from [get_pins $name/A] -to $output] {
    foreach property {delay_min_rise delay_min_fall} {
      set value [get_property $edge $property]
      if {$delay eq "" || $value < $delay} {
        set delay $value
      }
    }
  }
  if {![string is double -strict $slack] || ![string is double -strict $delay]} {
    puts "FAIL hold need: $name has no slack or delay ($slack, $delay)"
    incr unread
    continue
  }
  puts $out "$name $slack $delay"
}
if {$unread} {
  close $out
  exit 1
}
puts $out complete
close $out
