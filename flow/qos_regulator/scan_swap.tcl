# The first stage of each synchronizer stays a plain flop, so that no chain
# starts or ends on it. Names in the database carry escaped brackets.
set ::scan_exclude {{\.stages\\?\[0\\?\]}}
source [file join [file dirname [info script]] .. scan_swap.tcl]
