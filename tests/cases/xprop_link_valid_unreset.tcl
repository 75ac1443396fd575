# Bad RTL for the check of unknowns after reset: a copy of the egress with
# the reset of link_req_valid taken out. The register then stays unknown for
# as long as the link layer holds link_req_ready low.
lassign $argv source copy
set file [open $source]
set text [read $file]
close $file

set statement "link_req_valid <= 1'b0;"
set reset [string first "if (!rst_n) begin" $text [string first "EAST OUTPUT REGISTER" $text]]
set line [string first $statement $text $reset]
if {$reset < 0 || $line < 0 || $line > [string first "end else begin" $text $reset]} {
  puts stderr "no reset of link_req_valid found in $source"
  exit 1
}
set text [string replace $text $line [expr {$line + [string length $statement] - 1}] ""]

set file [open $copy w]
puts -nonewline $file $text
close $file
