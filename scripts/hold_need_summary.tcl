# Usage: tclsh hold_need_summary.tcl CLASSES MARGIN_PS NEED_FILE...
set needs [lassign $argv classes_path margin]

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

set class_of [dict create]
foreach line [read_lines $classes_path] {
  if {[regexp {^cell (\S+) (\S+)$} $line -> name class]} {
    dict set class_of $name $class
  }
}

# WORST CASE OVER MODES AND CORNERS
set worst [dict create]
foreach path $needs {
  if {![file readable $path]} {
    puts "FAIL hold need: $path is missing"
    exit 1
  }
  set lines [read_lines $path]
  if {[lindex $lines end] ne "complete"} {
    puts "FAIL hold need: $path did not finish"
    exit 1
  }
  foreach line [lrange $lines 0 end-1] {
    lassign $line name slack delay
    set left [expr {$slack - $delay}]
    if {![dict exists $worst $name] || $left < [dict get $worst $name]} {
      dict set worst $name $left
    }
  }
}

set kinds {needed margin spare}
set counts [dict create]
foreach name [dict keys $class_of] {
  if {![dict exists $worst $name]} {
    puts "FAIL hold need: no slack for $name"
    exit 1
  }
  set left [dict get $worst $name]
  if {$left < 0} {
    set kind needed
  } elseif {$left < $margin} {
    set kind margin
  } else {
    set kind spare
  }
  dict incr counts "[dict get $class_of $name] $kind"
  dict incr counts "all $kind"
}

puts [format "%-22s %8s %8s %8s" class needed margin spare]
foreach class [concat [lsort -unique [dict values $class_of]] all] {
  set row {}
  foreach kind $kinds {
    lappend row [expr {[dict exists $counts "$class $kind"] ? [dict get $counts "$class $kind"] : 0}]
  }
  puts [format "%-22s %8d %8d %8d" $class {*}$row]
}
puts "needed: hold fails without the cell; margin: within $margin ps of failing; spare: $margin ps or more to spare"
