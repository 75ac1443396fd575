# SCAN FLOPS
# Every flop becomes the scan flop of the same drive and threshold. SDFH
# computes what DFFHQN does while SE is low, and both give only QN. Flops
# whose names match ::scan_exclude, such as the first stage of a
# synchronizer, stay plain.
set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
if {![info exists ::scan_exclude]} {
  set ::scan_exclude {}
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master] && ![regexp {^DFFHQNx[1-3]_} $master]} {
    utl::error FLW 920 "Flop [$inst getName] is a $master, which has no scan twin."
  }
  if {![regexp {^DFFHQNx([1-3])_(ASAP7_75t_.*)$} $master -> drive suffix]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $::scan_exclude {
    if {[regexp $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable
  incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept kept plain."
