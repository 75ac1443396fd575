package require json

set channel [open [lindex $argv 0]]
set design [json::json2dict [read $channel]]
close $channel

# The macro's simulation model stays out, since synthesis takes the macro from
# its Liberty view.
foreach file [dict get $design files] {
  if {![string match rtl/macro/* $file]} {
    puts $file
  }
}
