# MODE CONSTRAINTS
# The committed constraints of one mode, written out on the routed layout.
# The port budgets then name the register that sits at the mean clock
# arrival, and the file needs no other file to be read.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(MODE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(MODE_OUT)

# The writer names the slow corner's library in every driving cell. The file
# is read at each corner, so the name is taken out and the cell is found in
# that corner's library.
set file [open $::env(MODE_OUT)]
set text [read $file]
close $file
regsub -all { -library \S+} $text {} text
set file [open $::env(MODE_OUT) w]
puts -nonewline $file $text
close $file
