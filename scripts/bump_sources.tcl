# Feed points of the top's supply nets, for the [power] table of its sign-off
# configuration. Bumps stand on a 50 um checkerboard over the die, VDD where
# the column and row numbers add up to an even number and VSS elsewhere. Each
# bump's pad is 16 um wide and feeds the M9 straps of its net under it at
# three points, 6 um apart. A bump with no strap of its net under the pad
# feeds the nearest one.
read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set pitch 50.0
set pad 16.0

proc strap_centres {net} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "M9"} continue
      lappend centres [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $centres
}

set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set points [dict create VDD {} VSS {}]
set straps [dict create VDD [strap_centres VDD] VSS [strap_centres VSS]]

for {set column 0} {($column + 0.5) * $pitch < $width} {incr column} {
  for {set row 0} {($row + 0.5) * $pitch < $height} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {($column + 0.5) * $pitch}]
    set y [expr {($row + 0.5) * $pitch}]
    set under {}
    set nearest ""
    foreach strap [dict get $straps $net] {
      lassign $strap strap_x low high
      if {$y < $low || $y > $high} continue
      set distance [expr {abs($strap_x - $x)}]
      if {$distance <= $pad / 2} {
        lappend under $strap_x
      }
      if {$nearest eq "" || $distance < abs($nearest - $x)} {
        set nearest $strap_x
      }
    }
    if {![llength $under]} {
      set under [list $nearest]
    }
    foreach strap_x $under {
      foreach offset {-6.0 0.0 6.0} {
        dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $offset}]]
      }
    }
  }
}

foreach net {VDD VSS} {
  puts "sources.$net = \[[join [dict get $points $net] {, }]\]"
}
