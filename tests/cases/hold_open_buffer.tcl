# Bad netlist for the hold class count: a copy in which one hold buffer's
# output drives a new net that nothing reads, so the buffer has no end point.
lassign $argv source copy
set file [open $source]
set text [read $file]
close $file

if {![regexp -indices {\n +BUFx\w+ (hold\d+) \([^;]*?\.Y\(([^)]+)\)} $text -> name net]} {
  puts stderr "no hold buffer found in $source"
  exit 1
}
set buffer [string range $text {*}$name]
set text [string replace $text {*}$net hold_case_open]

set header [string first ";" $text]
set text [string replace $text $header $header ";\n  wire hold_case_open;"]

set file [open $copy w]
puts -nonewline $file $text
close $file
puts "$buffer now drives hold_case_open"
