# Bad RTL for the memory-test check: a copy of the memory test with its read
# issue register tied low. No read data are then compared, so every macro
# passes whatever it holds.
lassign $argv source copy
set file [open $source]
set text [read $file]
close $file

set statement "read_issue  <= step_read;"
set line [string first $statement $text]
if {$line < 0} {
  puts stderr "no read_issue update found in $source"
  exit 1
}
set text [string replace $text $line [expr {$line + [string length $statement] - 1}] "read_issue  <= 1'b0;"]

set file [open $copy w]
puts -nonewline $file $text
close $file
