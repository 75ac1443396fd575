# Rewrites the register ladder of the patched RTL's synthesis so that each
# register of the name map points at the routed instance whose QN drives the
# named net. Arguments: name map, routed netlist, ladder in, ladder out.
lassign $argv map_file netlist_file ladder_in ladder_out

set drivers [dict create]
set text [read [open $netlist_file]]
foreach statement [split $text ";"] {
  if {[regexp {^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)$} $statement -> cell inst pins]
      && [regexp {\.QN\(([^)]+)\)} $pins -> net]} {
    dict set drivers [string trim $net] [string trim $inst]
  }
}

set names [dict create]
foreach line [split [read [open $map_file]] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line register net
  if {![dict exists $drivers $net]} {
    puts "FAIL name map: no register output drives $net in $netlist_file"
    exit 1
  }
  dict set names $register [dict get $drivers $net]
}

set found [dict create]
set out [open $ladder_out w]
foreach line [split [string trimright [read [open $ladder_in]] "\n"] "\n"] {
  set fields [split $line "\t"]
  set register [lindex $fields 0]
  if {[dict exists $names $register] && [lindex $fields 1] eq "kept"} {
    lset fields 2 [dict get $names $register]
    set line [join $fields "\t"]
    dict set found $register 1
    puts "name map: $register is [dict get $names $register]"
  }
  puts $out $line
}
close $out
foreach register [dict keys $names] {
  if {![dict exists $found $register]} {
    puts "FAIL name map: $register is not in $ladder_in"
    exit 1
  }
}
