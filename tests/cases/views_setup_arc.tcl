# Bad Liberty view: a copy in which the setup arc of the first input pin that
# has one asks for 30 ps less at every slew, so that the view promises slack
# that flat timing does not have.
lassign $argv source copy
set file [open $source]
set text [read $file]
close $file

set arc [string first "timing_type : setup_rising;" $text]
if {$arc < 0} {
  puts stderr "no setup arc in $source"
  exit 1
}
set pins [regexp -all -inline -indices {pin\("([^"]+)"\)} [string range $text 0 $arc]]
if {![llength $pins]} {
  puts stderr "no pin before the first setup arc in $source"
  exit 1
}
set pin [string range $text {*}[lindex $pins end]]
set end [string first "timing()" $text $arc]
set next_pin [string first "pin(" $text $arc]
if {$end < 0 || ($next_pin >= 0 && $next_pin < $end)} {
  set end $next_pin
}

set group [string range $text $arc [expr {$end - 1}]]
set shifted ""
set start 0
set tables 0
foreach {span inner} [regexp -all -inline -indices {values\(([^)]*)\)} $group] {
  lassign $span low high
  append shifted [string range $group $start $low-1]
  set table [string range $group $low $high]
  set table [regsub -all {(-?\d+(?:\.\d+)?)} $table {[format %.2f [expr {\1 - 30}]]}]
  append shifted [subst -nobackslashes -novariables $table]
  set start [expr {$high + 1}]
  incr tables
}
append shifted [string range $group $start end]
if {$tables != 2} {
  puts stderr "the setup arc of $pin has $tables tables, 2 expected"
  exit 1
}
set text [string replace $text $arc [expr {$end - 1}] $shifted]

file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file $text
close $file
puts "setup arc of $pin shifted by -30 ps"
