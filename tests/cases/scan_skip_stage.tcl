# Bad netlist for the scan shift check: a copy with one stage bypassed. The
# flop after a mid-chain flop takes that flop's own SI net, so one chain is a
# stage short while every net stays driven.
lassign $argv source copy
set file [open $source]
set text [read $file]
close $file

set by_scan_in [dict create]
set flops {}
foreach {block name connections} [regexp -all -inline {\n (?:SDFH\w+) (\S+)\s+\(([^;]*)\);} $text] {
  if {![regexp {\.SI\(([^)]+)\)} $connections -> scan_in] || ![regexp {\.QN\(([^)]+)\)} $connections -> output]} continue
  dict set by_scan_in $scan_in $name
  lappend flops [list $name $scan_in $output]
}

foreach flop [lrange $flops [expr {[llength $flops] / 2}] end] {
  lassign $flop name scan_in output
  if {[dict exists $by_scan_in $output]} {
    set next [dict get $by_scan_in $output]
    break
  }
}
if {![info exists next]} {
  puts stderr "no flop found that drives another's SI directly"
  exit 1
}

set start [string first " $next " $text]
set end [string first ";" $text $start]
set block [string range $text $start $end]
set edited [string map [list ".SI($output)" ".SI($scan_in)"] $block]
set text [string replace $text $start $end $edited]

set file [open $copy w]
puts -nonewline $file $text
close $file
puts "bypassed $name: $next now reads $scan_in"
