# LIMITS
# Each can be overridden from the environment.
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set slvt_limit_pct [setting SLVT_LIMIT_PCT 35]
set utilization_target_pct [setting UTILIZATION_TARGET_PCT 53]
set channel_limit_um [setting CHANNEL_LIMIT_UM 12]

# The outline is sized for 53% on the synthesized netlist and is not redrawn
# for each layout, while the clock tree, hold and port buffers added later
# grow the cells. Three points either side, about 6% of the cell area, covers
# that growth. A layout beyond it no longer has the die that the target was
# set for, and the outline must be redrawn.
set utilization_tolerance_pct [setting UTILIZATION_TOLERANCE_PCT 3]

set level $::env(MEASURE_LEVEL)

set failures 0
set results [open $::env(MEASURE_OUT) w]
proc result {verdict name value text} {
  global failures results
  puts "$verdict $name: $text"
  puts $results "$name $value $verdict"
  if {$verdict ne "PASS"} {
    incr failures
  }
}

foreach lef $::env(MEASURE_LEFS) {
  read_lef $lef
}
read_def $::env(MEASURE_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
proc um {value} {
  ord::dbu_to_microns $value
}

# CELLS
# Fillers, decaps and taps are placed after synthesis and hold no logic, so
# the threshold share counts the netlist's cells alone.
set logic 0
set slvt 0
set cell_area 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend blocks $inst
  }
  set physical [regexp {^(FILLER|DECAP|TAPCELL)} $name]
  if {![regexp {^(FILLER|DECAP)} $name]} {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  if {$physical || [$master isBlock]} continue
  incr logic
  if {[string match *_SL $name]} {
    incr slvt
  }
}
if {$logic == 0} {
  result FAIL slvt_share_pct - "no standard cells in [$block getName]"
} else {
  set share [expr {100.0 * $slvt / $logic}]
  set verdict [expr {$share <= $slvt_limit_pct ? "PASS" : "FAIL"}]
  result $verdict slvt_share_pct [format %.2f $share] \
    [format "%d of %d cells are SLVT, %.2f%%, limit %s%%" $slvt $logic $share $slvt_limit_pct]
  puts $results "logic_cells $logic"
  puts $results "slvt_cells $slvt"
}

# UTILIZATION
# Standard cells, taps and macros over the core, as the outline was sized;
# fillers and decaps only take up what is left.
if {$level eq "port"} {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set verdict [expr {abs($utilization - $utilization_target_pct) <= $utilization_tolerance_pct ? "PASS" : "FAIL"}]
  result $verdict utilization_pct [format %.2f $utilization] \
    [format "%.2f%% of a %.2f x %.2f um core, target %s%% within %s points" $utilization \
      [um [$core dx]] [um [$core dy]] $utilization_target_pct $utilization_tolerance_pct]
}

# The chip's share counts each partition copy with the partition's own cells.
if {$level eq "top" && [info exists ::env(MEASURE_PORT_RESULT)]} {
  set port [dict create]
  set file [open $::env(MEASURE_PORT_RESULT)]
  foreach line [split [read $file] \n] {
    if {[llength $line] >= 2} {
      dict set port [lindex $line 0] [lindex $line 1]
    }
  }
  close $file
  set copies [llength [lsearch -all [lmap inst $blocks {[$inst getMaster] getName}] qos_port]]
  if {![dict exists $port logic_cells] || ![dict exists $port slvt_cells] || $logic == 0} {
    result FAIL chip_slvt_share_pct - "no partition cell counts in $::env(MEASURE_PORT_RESULT)"
  } else {
    set chip_logic [expr {$logic + $copies * [dict get $port logic_cells]}]
    set chip_slvt [expr {$slvt + $copies * [dict get $port slvt_cells]}]
    set share [expr {100.0 * $chip_slvt / $chip_logic}]
    set verdict [expr {$share <= $slvt_limit_pct ? "PASS" : "FAIL"}]
    result $verdict chip_slvt_share_pct [format %.2f $share] \
      [format "%d of %d cells of the chip (%d partition copies) are SLVT, %.2f%%, limit %s%%" \
        $chip_slvt $chip_logic $copies $share $slvt_limit_pct]
  }
}

# CHANNELS
# The partitions stand in one column. A channel is the gap between the
# outlines of neighbours in it, and each must overlap the next in x.
if {$level eq "top"} {
  set column {}
  foreach inst $blocks {
    if {[[$inst getMaster] getName] eq "qos_port"} {
      set box [$inst getBBox]
      lappend column [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set column [lsort -integer -index 2 $column]
  if {[llength $column] != 8} {
    result FAIL channel_max_um - "[llength $column] partitions placed, 8 expected"
  } else {
    set widest 0.0
    set gaps {}
    set apart {}
    foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
      lassign $lower lower_name lower_x0 lower_y0 lower_x1 lower_y1
      lassign $upper upper_name upper_x0 upper_y0 upper_x1 upper_y1
      set gap [um [expr {$upper_y0 - $lower_y1}]]
      lappend gaps [format "%s-%s %.2f" $lower_name $upper_name $gap]
      set widest [expr {max($widest, $gap)}]
      if {$upper_x0 >= $lower_x1 || $lower_x0 >= $upper_x1 || $gap < 0} {
        lappend apart "$lower_name/$upper_name"
      }
    }
    puts "channels (um): [join $gaps {, }]"
    if {[llength $apart]} {
      result FAIL channel_max_um [format %.2f $widest] "not one column: $apart"
    } else {
      set verdict [expr {$widest <= $channel_limit_um ? "PASS" : "FAIL"}]
      result $verdict channel_max_um [format %.2f $widest] \
        [format "widest channel %.2f um, limit %s um" $widest $channel_limit_um]
    }
  }
}

puts $results complete
close $results
if {$failures} {
  exit 1
}
