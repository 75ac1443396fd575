# SETUP, THEN HOLD
# Setup is repaired with the hold cells barred, so that only hold repair
# places them. The tools' hook may add options of the router's own to hold
# repair.
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
if {![info exists ::hold_repair_args]} {
  set ::hold_repair_args {}
}

if {[info commands ::repair_timing_both] eq ""} {
  rename ::repair_timing_helper ::repair_timing_both
  proc ::repair_timing_helper {args} {
    ::repair_timing_both -setup {*}$args
    unset_dont_use $::env(HOLD_CELLS)
    ::repair_timing_both -hold {*}$args {*}$::hold_repair_args
    set_dont_use $::env(HOLD_CELLS)
  }
}
