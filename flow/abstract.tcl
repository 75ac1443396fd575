# BLOCK VIEWS
# One view a session: with several corners loaded, every timing view would
# take the slow corner's clock-to-output, which hides hold misses at the top.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set design [$block getName]

if {$::env(VIEW_CORNER) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef

  # PIN LIST
  # Pins in the order that the level's pin script places them: the west
  # edge, then the east, each north to south within a span. At the top a span
  # is the height of one partition, from u_port0 in the south upwards.
  set die [$block getDieArea]
  set spans {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_port(\d+)$} [$inst getName] -> index]} {
      set box [$inst getBBox]
      lappend spans [list $index [$box yMin] [$box yMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]

  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes [[lindex [$bterm getBPins] 0] getBoxes]
    if {![llength $shapes]} {
      utl::error FLW 950 "Port [$bterm getName] has no pin shape."
    }
    set shape [lindex $shapes 0]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {[$shape xMin] <= [$die xMin]} {
      set side west
      set side_rank 0
    } elseif {[$shape xMax] >= [$die xMax]} {
      set side east
      set side_rank 1
    } elseif {[$shape yMax] >= [$die yMax]} {
      set side north
      set side_rank 2
    } else {
      set side south
      set side_rank 3
    }
    set span 0
    foreach entry $spans {
      lassign $entry index low high
      if {$y >= $low && $y <= $high} {
        set span $index
      }
    }
    lappend pins [list $side_rank $span $y [$bterm getName] [string tolower [$bterm getIoType]] $side \
      [[$shape getTechLayer] getName] $x]
  }
  set pins [lsort -integer -decreasing -index 2 $pins]
  set pins [lsort -integer -index 1 $pins]
  set pins [lsort -integer -index 0 $pins]

  set csv [open $::env(VIEW_DIR)/$design.pins.csv w]
  puts $csv "pin,direction,side,layer,x_um,y_um"
  foreach pin $pins {
    lassign $pin side_rank span y name direction side layer x
    puts $csv [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $side $layer \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  close $csv
  exit
}

# The constraints hold no driving cell, which write_timing_model would count
# into every arc. Clocks are propagated through the routed tree, so the
# clock-to-output arcs carry the block's insertion delay. The wires are the
# final SPEF's, extracted as sign-off extracts them.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_PARASITICS)
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $::env(VIEW_DIR)/${design}_$::env(VIEW_CORNER).lib

# The kit has one set of extraction rules, so every corner's SPEF is the
# final one. It was read, not extracted here, so it is copied as it stands.
if {$::env(VIEW_SPEF) ne ""} {
  file copy -force $::env(VIEW_PARASITICS) $::env(VIEW_DIR)/${design}_$::env(VIEW_CORNER).spef
}
