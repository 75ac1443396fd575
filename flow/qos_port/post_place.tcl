# Scan chains first, so that no spare cell joins one.
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]
