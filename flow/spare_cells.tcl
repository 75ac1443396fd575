# SPARE CELLS
# The core is cut into squares of ::spare_pitch um, and each square that holds
# cells of the modules that ::spare_logic names gets one cluster, at the mean
# place of those cells. A cluster ties its inputs to its own tie cells and
# leaves its outputs open. It is placed after the scan chains are stitched,
# so no spare joins one, and its flop clocks from a tie, off the clock tree.
set block [ord::get_db_block]
set db [ord::get_db]

set spare_cells {
  nand_0 NAND2x1  nand_1 NAND2x1  nor_0 NOR2x1  nor_1 NOR2x1
  inv_0 INVx1  inv_1 INVx1  buf BUFx2  aoi AOI22x1  oai OAI22x1
  flop SDFHx1  tie_high TIEHIx1  tie_low TIELOx1
}
set spare_tied_high {aoi oai}

# SITES
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $::spare_pitch]
set counts [dict create]
set sums_x [dict create]
set sums_y [dict create]
set first [dict create]
foreach pattern $::spare_logic {
  dict set matched $pattern 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set hit ""
  foreach pattern $::spare_logic {
    if {[string match $pattern $name]} {
      set hit $pattern
      break
    }
  }
  if {$hit eq ""} continue
  dict incr matched $hit
  lassign [$inst getLocation] x y
  set square [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
  dict incr counts $square
  dict incr sums_x $square $x
  dict incr sums_y $square $y
  if {![dict exists $first $square]} {
    dict set first $square [list $x $y]
  }
}
dict for {pattern count} $matched {
  if {$count == 0} {
    utl::error FLW 940 "Spare cells: no instance matches $pattern."
  }
  puts "Spare cells: $count instances of $pattern"
}

# Blocks, with a halo for their pin wires, and hard blockages.
set halo [ord::microns_to_dbu 3.0]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return 1
    }
  }
  return 0
}

# CLUSTERS
# A mean place on a block or in its halo gives way to the square's first cell.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set width 0
foreach {role cell} $spare_cells {
  incr width [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]
}

set count 0
foreach square [lsort -dictionary [dict keys $counts]] {
  set x [expr {[dict get $sums_x $square] / [dict get $counts $square]}]
  set y [expr {[dict get $sums_y $square] / [dict get $counts $square]}]
  if {[inside $x $y $keep_out] || [inside [expr {$x + $width}] $y $keep_out]} {
    lassign [dict get $first $square] x y
  }
  set x [expr {min($x, [$core xMax] - $width)}]
  set name spare_$count
  set low [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]
  set cell_x [expr {$x / $site_width * $site_width}]
  set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  foreach {role cell} $spare_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $master ${name}_$role]
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus PLACED
    incr cell_x [$master getWidth]
    set tie [expr {$role in $spare_tied_high ? $high : $low}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie
      } elseif {$role eq "tie_high" || $role eq "tie_low"} {
        $iterm connect [expr {$role eq "tie_high" ? $high : $low}]
      }
    }
    # A flop under dont_touch stops the clock tree builder.
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr count
}
global_connect
puts "Spare cells: $count clusters of [expr {[llength $spare_cells] / 2}] cells, pitch $::spare_pitch um"
