# Flat slack of each corner and mode against the top's own figures, from its
# sign-off report where that exists, else from the flow's final report.
# Usage: tclsh flat_compare.tcl FOLDER RUNS SIGNOFF_REPORT FLOW_REPORT
package require json
lassign $argv folder runs signoff_report flow_report

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# REFERENCE
# Sign-off figures are in ns, the flow's in ps.
set reference [dict create]
if {[file exists $signoff_report]} {
  set source "sign-off report"
  set figures [dict get [json::json2dict [read_file $signoff_report]] figures]
  foreach run $runs {
    lassign [split $run :] corner mode
    set kit_corner [dict get {slow SS fast FF} $corner]
    foreach check {setup hold} {
      set key ${check}_slack_${mode}_${kit_corner}_ns
      if {[dict exists $figures $key]} {
        dict set reference $run $check [expr {1000.0 * [dict get $figures $key]}]
      }
    }
  }
} elseif {[file exists $flow_report]} {
  set source "flow report"
  set text [read_file $flow_report]
  foreach run $runs {
    lassign [split $run :] corner mode
    set kit_corner [dict get {slow SS fast FF} $corner]
    if {[regexp "(?n)^$mode $kit_corner\\n  setup_wns_ps (\\S+)\\n  setup_tns_ps \\S+\\n  hold_wns_ps (\\S+)" $text -> setup hold]} {
      dict set reference $run setup $setup
      dict set reference $run hold $hold
    }
  }
} else {
  set source "no reference"
}

# FLAT FIGURES
set failures 0
puts [format "%-6s %-6s %10s %10s %10s %10s %12s %12s" corner mode setup_wns setup_tns hold_wns hold_tns \
  "own setup" "own hold"]
foreach run $runs {
  lassign [split $run :] corner mode
  set path [file join $folder ${corner}_$mode.rpt]
  if {![file exists $path]} {
    puts "FAIL flat $corner $mode: no result, see [file rootname $path].log"
    incr failures
    continue
  }
  set figures [dict create]
  foreach {name value} [read_file $path] {
    dict set figures $name $value
  }
  set missing {}
  foreach name {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps unannotated_drivers unclocked_registers} {
    if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    puts "FAIL flat $corner $mode: $path lacks $missing"
    incr failures
    continue
  }
  set own {}
  foreach check {setup hold} {
    lappend own [expr {[dict exists $reference $run $check] ? [format %.1f [dict get $reference $run $check]] : "-"}]
  }
  puts [format "%-6s %-6s %10.1f %10.1f %10.1f %10.1f %12s %12s" $corner $mode \
    [dict get $figures setup_wns_ps] [dict get $figures setup_tns_ps] \
    [dict get $figures hold_wns_ps] [dict get $figures hold_tns_ps] {*}$own]

  if {[dict get $figures setup_wns_ps] < 0 || [dict get $figures hold_wns_ps] < 0} {
    puts "FAIL flat $corner $mode: negative slack"
    incr failures
  }
  if {[dict get $figures unannotated_drivers] > 0} {
    puts "FAIL flat $corner $mode: [dict get $figures unannotated_drivers] nets with loads have no parasitics"
    incr failures
  }
  if {[dict get $figures unclocked_registers] > 0} {
    puts "FAIL flat $corner $mode: [dict get $figures unclocked_registers] registers have no clock"
    incr failures
  }
}
puts "own figures (ps) from the $source"

if {$failures} {
  exit 1
}
puts "PASS flat: no negative slack in [llength $runs] runs"
