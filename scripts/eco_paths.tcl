# PATHS OF RELEASE 1.4'S STATUS BIT
# The worst setup and hold slack of the new bit's set, clear and read paths
# on the partition's routed ECO, one corner a session, with the final SPEF
# and the functional constraints. The flop is found by the net that its
# output drives.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design qos_port
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set flop ""
foreach pin [get_pins -quiet -of_objects [get_nets drop_seen_n]] {
  if {[get_property $pin direction] eq "output"} {
    set flop [get_full_name [get_cells -of_objects $pin]]
  }
}
set response [get_cells -quiet {u_control_regs.ctl_rsp_rdata\[2\]$_SDFF_PP0_}]
set dropped [get_cells -quiet {u_completion.dropped$_SDFF_PP0_}]
if {$flop eq "" || [llength $response] != 1 || [llength $dropped] != 1} {
  puts "FAIL eco paths: the new flop, the status read register or the drop register is missing"
  exit 1
}

# The base's read data joins the bit at the AOI that drives drop_seen_data_n.
set join ""
foreach pin [get_pins -quiet -of_objects [get_nets drop_seen_data_n]] {
  if {[get_property $pin direction] eq "output"} {
    set join [get_full_name [get_cells -of_objects $pin]]
  }
}

# PATHS
set out [open $::env(ECO_OUT) w]
set paths [list \
  set   [list -from $dropped -to [get_pins $flop/D]] \
  clear [list -through [get_nets drop_seen_clear] -to [get_pins $flop/D]] \
  hold  [list -from [get_cells $flop] -to [get_pins $flop/D]] \
  read  [list -from [get_cells $flop] -to [get_pins [get_name $response]/D]] \
  old   [list -through [get_pins $join/B1] -to [get_pins [get_name $response]/D]]]
foreach {name arguments} $paths {
  set line "$::env(ECO_CORNER) $name"
  foreach delay {max min} {
    set path [find_timing_paths {*}$arguments -path_delay $delay]
    if {[llength $path] == 0} {
      puts "FAIL eco paths: no $delay path for $name"
      exit 1
    }
    append line [format " %s %.1f" [expr {$delay eq "max" ? "setup" : "hold"}] [get_property [lindex $path 0] slack]]
  }
  puts $line
  puts $out $line
}
puts "eco paths: flop $flop"
puts $out complete
close $out
